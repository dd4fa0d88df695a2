Genzano-LFC integration notes
=============================

One Genzano-LFC sits in every shader core. Its L1 port faces the data cache
on the west edge, its write port faces the register-file bank that fills
its notch, and the descriptor, AXI4-Lite, clock, reset and scan pins are on
the south edge. The block relies on the core around it for a few things,
which are collected here.


Clocks
------

``clk`` comes straight from the core's clock tree. ``axi_clk`` is ``clk``
divided by two in a flip-flop outside the block, so its rising edges line up
with every other ``clk`` edge. Our SDC assumes that this divider is an LVT
flip-flop clocked from the same ``clk`` as our pin, and it gives ``axi_clk``
a source latency equal to that flip-flop's clock-to-output at each corner.
The range is given in the plan (Genzano-LFC plan, section Clocks). Hold from
``clk`` to ``axi_clk`` and setup from ``axi_clk`` to ``clk`` depend on it, so
a different divider
cell, or a route from the divider to our ``axi_clk`` pin that adds more than
a few picoseconds, means the range in our SDC must be changed and the
timing signed off again.

The divider must keep running while either reset is asserted, because
every flip-flop in the block resets synchronously.


Scan test
---------

In shift mode ``scan_en`` is 1 and the tester drives both ``clk`` and
``axi_clk`` at 200 MHz, with ``axi_clk`` bypassing the divider. The lockup
latches where a chain passes between the two clocks cover the skew between
the tester's clocks during shift.

Each capture cycle must pulse only one of ``clk`` and ``axi_clk`` until
the block signs off in its ``capture`` mode. During capture ``scan_en`` is
0, the paths between the two clocks are live, and the tester's clocks
arrive without the divider's delay that the functional SDC counts on for
hold from ``axi_clk`` to ``clk``. The ``capture`` mode (constraints
``capture.sdc``) times exactly that case at every corner: both clocks rise
together at the functional periods, with no source latency on ``axi_clk``.
Once it passes sign-off after routing, a capture cycle may pulse both
clocks together, at the functional periods or slower. The crossing paths
are tested either way, since a pattern that pulses only ``clk`` captures
what the ``axi_clk`` flip-flops were loaded with, and the other way round.


Issue stage
-----------

The issue stage owns the slots. Its duties are these.

* It allocates a slot to each load and sends the load's descriptor before
  any of its sectors. A sector may follow the descriptor's handshake by one
  cycle.
* It has the L1 return exactly the load's expected sectors, the sectors that
  hold at least one active thread, and none for a zero lane mask.
* It counts the writes of each load. A load makes one write for each
  destination register whose select is not 7 and each half of the warp with
  an active thread, and at least one write in all. The handshake of the last
  write frees the slot, and a new descriptor for that slot may follow it by
  one cycle.
* It reserves every destination register of the load until the load's last
  write. That includes ``desc_dest`` itself even when its select is 7,
  because a load that would make no write sends its single empty write to
  ``desc_dest``. Register numbers wrap modulo 256 within the warp.
* Its scoreboard may count on the write latency given in the plan, section
  Pipeline, when it wakes dependent instructions.

The exact fields, distances and outcomes are in the interface document
(Genzano-LFC interface, sections Register writes and Requests that meet).


Reset sequencing
----------------

``rst_n`` and ``axi_rst_n`` can be asserted together or alone, in any order.
Each pin must stay low for at least three rising edges of its own clock with
that clock running. At power-up both are asserted while both clocks run,
and they may be released in either order.

``rst_n`` alone loses every load in flight and frees every slot. The issue
stage must treat those loads as lost. Sectors that the L1 still returns for
them are dropped and counted as sectors for an idle slot, but only as long as
the slot has not been given to a new load. So the L1's return path should be
reset with ``rst_n``, or the issue stage must wait until the L1 has no
returns outstanding before it allocates slots again.

``axi_rst_n`` alone returns the format enables to their reset values, and
software must write them again if it had changed them. The ``clk`` domain
carries on throughout.


Register-file bank in the notch
-------------------------------

The neighbouring register-file bank fills the notch at the north-east
corner, and our write port pins sit on the notch's two inner edges. Even
thread pairs are on the vertical edge and odd pairs on the horizontal edge,
where the control pins also are, with ``wr_ready`` at the inner corner. The
bank's write inputs should face these pins in the same order, so that the
wires across the gap stay short. The bank gets the outside share of the
write port budget (plan, section Port budgets).

When the die is the bounding box rather than the L, the notch is cut from
our rows and blocked on every layer, so nothing of ours is placed or routed
there. Our power grid stops at the notch, and our share of the IR-drop limit
counts from our own M9 supply pins (plan, section IR drop).
