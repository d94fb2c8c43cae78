Cuckoo-REG integration notes
============================

``cuckoo_reg`` is delivered as a flat hardened block with its GDS, abstract
LEF, Liberty timing views at SS, TT and FF, the final netlist, its SPEF and
the SDC of each mode. The ports, registers and handshakes are specified in
the Cuckoo-REG interface specification.

Placement at the top
--------------------

The block is a rectangle of 1.6:1 with its long side west to east. The pixel
inputs are on the west edge, the pixel outputs on the east edge, and the
register port, fit record, clocks, resets and test ports on the north edge,
with ``clk`` near the middle. The sensor receiver belongs on the west side
and the defect comparator on the east side, because the pixel streams are not
retimed between the blocks. The fit record crosses the die to the swath
controller and has 590 ps of the period outside the block.

Clocks and latency
------------------

``clk`` (937.5 MHz) and ``cfg_clk`` (200 MHz) are asynchronous. Only
register-to-register paths cross between them, each through a two-stage
synchronizer or behind one, bounded by one ``clk`` period with its hold check
cut.

The sensor receiver, this block and the comparator are built to one clock
latency, because the pixel streams pass between them without retiming: a
mean insertion delay of 310 ps at SS, with every register on a pixel port
between 270 and 350 ps. The port budgets (430 ps on the pixel inputs, 480 ps
on the pixel outputs) count from that mean. The top level must deliver
``clk`` to the block's pin with the same latency as to the neighbours' pins.
The measured latencies of the delivered layout are in the run records.

Resets
------

Both resets are active low and pass a two-stage synchronizer on their own
clock for assertion and release, so both clocks must run while a reset is
asserted. ``rst_n`` must be held for at least 32 ``clk`` cycles and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. A register write whose
``cfg_ack`` rose before ``rst_n`` was released is undone by that reset, so
software that resets the core writes its configuration again afterwards.

Supplies and power
------------------

The supply pins are the block's M9 straps (``VDD`` and ``VSS``), fed from the
top level's bumps. Signals route on M2 to M7, and M8 and M9 carry power only.
The block's static IR drop is held to 2% of the supply on each rail with
3.5 mW for each SRAM. The limit applies to the block alone, so the top level
budgets its own drop on top of the block's figure.

Test
----

In ``shift`` mode (``test_mode`` and ``scan_en`` high) both clocks run at
10 ns. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the chains of the ``clk``
domain, and ``scan_in[8]`` and ``scan_out[8]`` the chain of the ``cfg_clk``
domain. The chains invert along their length, because the ASAP7 scan flop has
only an inverting output, and the chain order and parities are written by the
flow. In ``test_mode`` the reset pins bypass their synchronizers.

SRAM estimates
--------------

The SRAMs have only a typical Liberty view, with a 218 ps read and 50 ps setup
and hold. Every timing figure that involves an SRAM pin is therefore an
estimate, and sign-off derates the SRAM instances by 10%.
