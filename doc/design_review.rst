Genzano-LFC design review
=========================

Before any design work the plan was broken on purpose. Ordinary traffic,
limits, errors, mode changes and the budgets were worked through it with
concrete cases, and every fault below was shown with a failing case and
checked against the plan and the kit's views. The plan carries each fix,
and the last column names the test or run that covers it. Their results are
kept with the run records as the runs are made.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 9 28 27

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - ``wr_ready`` was registered before use. The ``wr_*`` flops learn of
       a handshake one cycle late, so a write is shown twice and the issue
       stage overcounts, or ``wr_valid`` drops every other cycle and an
       RGBA8 warp drains in 16 cycles. ``axi_bready`` and ``axi_rready``
       repeat responses the same way.
     - serious
     - The ready input of a sending port drives its output bank's load
       enable directly, through the bank's clock gates. Only receiving
       ports register their inputs.
     - Bench runs backpressure (``wr_ready`` high, toggling every cycle and
       random, each write counted once) and registers (``axi_bready`` and
       ``axi_rready`` the same ways). Sign-off timing report at SS for the ``wr_ready`` paths.
   * - 2
     - A load with a zero lane mask, or with every select at 7, made no
       write. The issue stage reused its slot, the new descriptor was
       dropped as busy, its sectors were dropped, and the warp hung.
     - serious
     - Such a load makes one empty write. The smallest reuse distance after
       a last write is stated.
     - Bench run reuse, with both kinds of empty load and the next load in
       the same slot at exactly the smallest distance.
   * - 3
     - The macro pins run along the 33.6 um edge. Four upright macros along
       the 62 um inner edge need 134 um and cut the west arm off from the
       south arm, and packed side by side three pin edges face an
       obstructed back.
     - serious
     - Two groups of four stand side by side with a pin channel of about
       6 um on each pin side, the even group in the west arm's north-east
       corner and the odd group under the notch, each with a drain strip
       along its notch edge.
     - Floorplan check in CI (macro orientation, channels, keep-outs).
       Global route record with no overflow in the channels.
   * - 4
     - With a registered ``l1_ready`` and a skid buffer, an RGBA8 load sent
       back to back left its third and fourth sectors waiting two cycles,
       and their second phases reached slot SRAM 11 cycles after the
       handshake instead of 10.
     - serious
     - No skid buffer. ``l1_ready`` drops when the accept register will not
       be free, from a two-phase bit per slot, and one shuffle stage brings
       the pipeline to seven stages, so the worst case is edge 9.
     - RTL latency assertion, active in every bench run, including
       back-to-back two-phase sectors, interleaved slots and every layout.
   * - 5
     - The drain's credit loop from read address to ``wr_ready`` is four
       or five cycles. With the flops planned only two or three writes fit
       in flight, so an RGBA8 warp drains in 14 to 20 cycles.
     - serious
     - The output bank holds on ``wr_ready`` low (finding 1), and the reads
       behind it are dropped and issued again from slot SRAM, where the
       rows stay until the slot is idle.
     - Bench run workload (``FIGURE rgba8_cycles_per_warp``, at most 8.4)
       and backpressure (no lost or repeated write).
   * - 6
     - With slot 9 busy and ``rst_n`` low for 20 cycles, nothing opened
       entry 9's clock gate, so the entry stayed busy after reset and the
       next load in slot 9 hung. A four-state run left such state unknown.
     - serious
     - Every clock gate opens while its domain's synchronized reset is
       asserted.
     - Bench run reset_clk (every slot busy, then a load in every slot and
       an access in the first cycle after reset). Four-state reset
       simulation.
   * - 7
     - With 12 lanes only macros 0 to 5 have a lane pair, an RGBA8 phase
       splits a thread pair, and R32 sector 1 (pairs 4 to 7) has no path to
       macros 6 and 7.
     - serious if fewer lanes were chosen
     - ``LANES`` is 16. A smaller value needs a lane-pair rotator in the
       merge, phases in whole thread pairs, and a new review.
     - Trial synthesis run record, with the cell count and the lane
       decision.
   * - 8
     - ``desc_dest`` 254 with four registers written reaches 257, which
       either wraps or carries into the warp field.
     - minor
     - The register number wraps modulo 256 within the warp.
     - Bench run reuse, with loads at ``desc_dest`` 253, 254 and 255.
   * - 9
     - ``axi_clk`` comes from a divider outside, so it lags ``clk`` by a
       flip-flop's clock-to-output. Paths from ``clk`` to ``axi_clk`` lose
       that much hold margin without the timer seeing it.
     - minor
     - The SDC gives ``axi_clk`` a source latency range for the divider,
       and the integration notes state the assumption.
     - Sign-off timing report at FF, hold on the crossing paths.
   * - 10
     - The macro hold of 50 ps (typical view only, 55 ps derated) exceeds a
       scan flop's clock-to-output at FF, so about 1,100 macro input pins
       need hold cells inside the slice columns.
     - minor
     - One mask flop for each thread, the macro clock branch built about
       40 ps early, and room for hold cells in the channels.
     - Sign-off timing report at FF, hold at the macro pins. Slice
       placement check after clock tree synthesis.
   * - 11
     - When a reset pin falls, the ready flops stay high for the
       synchronizer's two or three edges, and a transfer taken then is lost
       without notice.
     - minor
     - The interface states that window (ports closed from the third edge
       at the latest).
     - Bench runs reset_clk and reset_axi.
   * - 12
     - The 22 unassigned format codes came out of reset enabled.
     - minor
     - Their enable bits read 0 and ignore writes.
     - Bench run registers.
   * - 13
     - A counter clear from ``axi_clk`` was seen at two ``clk`` edges, and
       an error counted between them was lost.
     - minor
     - The clear reaches ``clk`` as a pulse of one cycle, and an error at
       the same edge leaves the counter at 1.
     - Bench run errors, with a clear at the same edge as an error and one
       edge later.
   * - 14
     - The stage budget of 750 ps left out the scan flop's 80 ps
       clock-to-output and OCV on the clock paths.
     - minor
     - The budget is about 710 ps.
     - Sign-off timing report at SS, with scan flops, gates, OCV and
       uncertainty.
   * - not taken
     - Port budgets were said to include clock insertion, which would leave
       ``desc_ready`` about 30 ps.
     - none
     - Sign-off counts port budgets from the mean clock arrival at the
       registers, so insertion is outside them. The bound that does bind is
       the skew of port registers against that mean, and the clock tree is
       built for it.
     - Sign-off timing reports at FF and SS (port budgets and port register
       skew).

A second reading of the plan found three more cases.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 32 9 28 27

   * - #
     - failing case
     - severity
     - fix, or status
     - covered by
   * - 15
     - The plan did not say which sectors a load expects when some threads
       are inactive, nor the element size of an unassigned code. A load
       with a partial mask could wait for a sector that the L1 never sends.
     - serious
     - Fixed in the specification. Exactly the sectors that hold an active
       thread are sent and expected, none for a zero mask, and unassigned
       codes have a 4-byte element.
     - Bench runs reuse and ordering (partial masks, an unexpected sector).
   * - 16
     - The empty write had no stated register, so the issue stage could
       count it for another load that writes the same register.
     - serious
     - Fixed. It goes to ``desc_dest``, half 0, and the issue stage
       reserves ``desc_dest`` until the load's last write.
     - Bench run reuse.
   * - 17
     - Hold between ``clk`` and ``axi_clk`` is not checked for scan
       capture. With ``scan_en`` at 0 both clocks come from the tester
       without the divider's delay that the functional timing counts on.
     - serious for test
     - A third timing mode, ``capture`` (both clocks rising together with
       no divider latency, ``scan_en`` timed from the tester's edges), joins
       ``func`` and ``shift`` at every corner. Until it passes after routing, the
       integration notes require one clock per capture cycle.
     - The capture mode in the sign-off timing run. rel4b's sign-off
       passed capture hold at every corner (+2.7 ps at FF), so the
       integration notes now allow both clocks in one capture cycle on a
       database that passes it (run records "Capture-mode hold between clk
       and axi_clk" and "Release build rel4"). rel5, the signed-off build
       of release 1.0, passed it too (+2.7 ps at FF; run record "Release
       build rel5"), and so did rel9, release 1.1.1, with ``scan_en`` free
       (+3.9 ps at FF; run record "Release build rel9").
