Event cycles at the ports
=========================

The specification, the interface specification and the reference model's
description gave some event cycles one cycle off, gave none, or read two
ways. This record gives the cycles that release 1.5's and 1.6's RTL show at
the ports, and what changed with them. The RTL did not change.

Numbering: cycle ``n`` ends at rising edge ``n``, which samples the inputs of
cycle ``n``; a register is given by the cycle in which it holds a value, which
is what a read with that access cycle returns.

Run event-cycles-1
------------------

``runs/event-cycles/run.sh`` runs the probe bench
``runs/event-cycles/event_cycles_tb.sv`` in the simulator on the patched
copies of release 1.5 (``build/eco2/src``) and 1.6 (``build/power/src``), and
writes ``out_1.5.txt`` and ``out_1.6.txt``. The two files are the same but
for their first line. The bench reads ``LINE_COUNT``, ``STATUS`` and
``SEGMENT_ENABLE`` inside the register file each cycle and prints their
changes; it checks nothing. Scenario 1 has its first line start in cycle
``a`` = 43, with edge 41 the first to sample ``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - event
     - run event-cycles-1
     - documents now
   * - beat 0 on the outputs
     - cycle 356 = ``a + 313``
     - ``a + b + L + 1``, with ``L`` = 312 counted edge to edge
   * - ``fit_valid`` first high
     - cycle 340 = ``a + 297``
     - the record enters at the edge that ends ``a + 296``
   * - ``LINE_COUNT`` at 1
     - from cycle 47 = ``a + 4``
     - incremented at the second edge after the acceptance edge ``a + 1``
   * - mismatch in cycle 319, in a line
     - ``STATUS`` bit 2 from 322
     - set at the second edge after the edge that samples the beat
   * - mismatch in cycle 51, outside lines
     - ``STATUS`` bit 2 from 54
     - as above
   * - valid drop in the line of cycle 299
     - ``STATUS`` bit 0 from 558, set at edge 299 + 258
     - by the record's edge; the model's description gives ``a + 258`` for
       the block
   * - line start sampled at edge 42, before the first edge out of reset
       (scenario 3)
     - ignored; the line of cycle 298 is the first counted
     - an earlier line start is ignored
   * - write requested in reset (scenarios 4 and 5)
     - access cycle 48, which ends at the first edge out of reset;
       ``cfg_ack`` rises 2 and 8 ``cfg_clk`` cycles after the first
       ``cfg_clk`` edge after it
     - carried out in the cycle that ends at the first edge out of reset
   * - access cycle 69, ``rst_n`` low in cycle 68 (first edge in reset 70)
     - carried out and undone by the reset; ``cfg_ack`` rises in reset
     - carried out, undone by the reset
   * - ``rst_n`` low in cycle 67 (first edge in reset 69)
     - not started; carried out in cycle 101, which ends at the first edge
       out of reset
     - not started; carried out after the reset

Changes
-------

* The specification, sections Line framing (the acceptance edge), Outputs,
  Configuration and Resets, and the interface specification, sections Pixel
  streams, Fit record (bit 93 named by its three cases), Registers, ``STATUS``
  bits and Where requests meet, give these cycles by edges. The swath table's
  row on a flagged swath start says which flags it takes.
* The reference model places the ``LINE_COUNT`` increment at ``a + 3`` (was
  ``a + 1``), and its self-test gains a check of that edge, which fails on
  the model before the change (1 of 77 checks). Its description names the
  acceptance edge, gives the new edge and states the block's edges for the
  framing flags and the mark flag.
* The model keeps the mark flag at the edge that samples the beat, outside
  lines, and with the line's flags inside one, where the block sets it two
  edges later. The sentence of the model's description that gives this edge,
  and the testbench description's row on ``core_reset``'s line starts, lie
  in the context of ECO 1's patch, which the lock keeps as released: an edit
  of either, in the base file or in the patch, fails ``lock`` or stops the
  patch from applying. A first edit of the patches in commits 212b308 to
  b45f550 failed ``lock`` and is undone.
* The design review's finding 8 names the runs that cover the 11-lane window.

Expected outputs
----------------

Regenerated from the changed model and its patched copies, every committed
expected output is unchanged: ``make check-cases`` (48, 36 and 36 files at 9,
7 and 11 lanes, and the 60 files of ``tests/cases/eco1``) and ``make
eco2-check-cases`` (the 5 files of ``tests/cases/eco2``, and 1.1's files from
1.5's generator). ``make check-cases-bad`` and ``make eco2-check-cases-bad``
failed as they must. The bench compares ``STATUS`` and the counters after the
last edge, and the model answers only fit-register reads in a run, so the
moved increment reaches no file.

Not run
-------

The bench regressions, sign-off and the layouts were not run again for this
change: the RTL, the bench and the expected outputs are unchanged.
