Capture-mode hold between clk and axi_clk
=========================================

In a scan capture cycle ``scan_en`` is 0 and the tester drives ``clk`` and
``axi_clk`` itself, rising together. The divider that delays ``axi_clk`` in
functional use is bypassed, so the source latency that the functional
constraints give ``axi_clk`` (26 ps early, 93 ps late) is gone. This is
case 17 of the design review. We added a third mode, ``capture``, with
no source latency, ``scan_en`` at 0 by case analysis, and the derates,
uncertainty, drive, load and port budgets that the sign-off limits give every
mode (445 ps in and out on every port). The reset pins keep the bound of the
functional mode.


Early sign-off
--------------

The first version of the mode ran both clocks at 5 ns, as the tester's
stuck-at capture would. One item failed on the placed database, because no
clock entry of the limits names the capture mode, so its periods are held
to the design's targets::

    FAIL  sdc          29 of 30 items passed, 94 s
            fail period/capture: clk: 5 ns (at most 0.889, the design's target_ns, where no [[timing.clock]] gives its period_ns); axi_clk: 5 ns (at most 1.778, the design's target_ns, where no [[timing.clock]] gives its period_ns)

Hold does not depend on the period while both clocks rise together, so the
mode now runs at the functional periods (889 and 1778 ps, an at-speed
capture), which also bounds setup in capture at its hardest. With the mode
in ``signoff/genzano_lfc.toml`` the early run on the placed database of run4
passed in all three modes::

    PASS  exceptions   3 of 3 items passed, 153 s
    PASS  constrained  26 of 26 items passed, 154 s
    PASS  sdc          30 of 30 items passed, 156 s
    figures: timed_endpoints=50019 exceptions=9 excepted_endpoints=24 max_delays_ns=0.889


Hold at FF
----------

We timed hold with OpenSTA in openroad 26Q2 at FF, with the 5 ns version of
the mode (the hold figures are the same at the functional periods). The FF Liberty of the
LVT, RVT and SLVT cells and the SRAM's typical view were read, with
placement parasitics from ``estimate_parasitics -placement`` and the ASAP7
wire RC. Endpoints are split into scan inputs (SI) and data pins, which are all the
others. Before stitching, the flow ties each SI to its flop's D net, so
on the placed database the SI figures repeat the D paths.

.. list-table:: Placed database, ideal clocks, worst hold slack (ps)
   :header-rows: 1

   * - direction
     - func, data pins
     - func, all pins
     - capture, data pins
     - capture, all pins
   * - ``clk`` to ``axi_clk``
     - -67.2 (112 of 112 negative)
     - -68.1
     - +25.8
     - +24.9
   * - ``axi_clk`` to ``clk``
     - +55.4
     - +54.8
     - +29.4
     - +28.8

The worst paths are the same in both modes: an error counter bit into its
read snapshot (``u_regs.snapshot_count[51]``) one way, and the clear request
into ``u_error_counters.clear_seen[0]`` the other::

    func     clock axi_clk (rise edge)  93.0 clock network delay (ideal)   -68.1 slack (VIOLATED)
    capture  clock axi_clk (rise edge)   0.0 clock network delay (ideal)    24.9 slack (MET)

The figures move by exactly the divider's latency. Without it the
``axi_clk`` capture edge is 93 ps earlier, so ``clk`` to ``axi_clk`` gains
93 ps, and the ``axi_clk`` launch is 26 ps earlier, so ``axi_clk`` to ``clk``
loses 26 ps. The direction at risk in capture is therefore ``axi_clk`` to
``clk``. Hold repair that sees only the functional mode can leave those paths
up to 26 ps short in capture. The worst hold in either mode is elsewhere,
-18.3 ps at the SRAM ``wen_in`` pins, which is the macro hold that the plan
expects to repair.

No ``cts.odb`` or ``route.odb`` exists yet. The clock tree exploration
database (``branch.odb``, clock trees built and no hold repair) was timed the
same way with propagated clocks, and its figures show how much the tree
alone moves these paths.

.. list-table:: Clock tree exploration database, propagated clocks, worst hold slack (ps)
   :header-rows: 1

   * - direction
     - func
     - capture
   * - ``clk`` to ``axi_clk``
     - +33.3
     - +126.3
   * - ``axi_clk`` to ``clk``
     - -99.4 (105 of 108 negative)
     - -125.4 (108 of 108 negative)

There the ``clk`` tree reaches ``clear_seen[0]`` at 240 ps and the ``axi_clk``
tree reaches ``clear_request[0]`` at 87 ps, so the crossing fails in both
modes and capture adds the expected 26 ps. The two trees need to be balanced
at the register set, and hold repair after clock tree synthesis has to read
the capture constraints as well as the functional ones. Until the capture
mode passes after clock tree synthesis, the integration notes' rule of one
clock per capture cycle stands.


Not run
-------

Capture hold was measured at FF only, and setup in capture was not looked at
beyond the early run. No extracted parasitics were used, and the flow has no
database after clock tree synthesis, so the propagated figures come from an
exploration database and are indicative. Every figure rests on the SRAM's
typical-only view and is an estimate. The full sign-off timing check was not
run in any mode.
