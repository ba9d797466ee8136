Trial-43: ECO 2 on release 1.3's database
=========================================

Trial-43 is the first run of the ECO 2 stages (the plan, ECO 2) on release 1.3's final database, as
``make eco`` built it on this machine from commit a3ad5a7 with 8 threads: release 1.2's databases
byte for byte clean-24's, and ECO 1's final database and DEF byte for byte trial-42's and clean-28's.
The ECO's stages ran with ECO 1's scripts, made generic for both ECOs (``eco/eco.mk``), the patched
RTL of ``eco/eco2/rtl.patch`` and 8 threads. The sign-off command then ran on the ECO's
configuration, and the project's own scripts on the ECO's final database.

Bench first
-----------

The bench patch (``eco/eco2/tb.patch``) was written from the interface specification by someone who
did not write the RTL patch. Through the sign-off command, with release 1.3's RTL under it, the two
runs that hold the new cases fail and the other ten pass:

::

  fail run/test=integrity: BENCH FAIL: 34 errors in integrity, after: ERROR cycle 39107: beam 1:
    frame 51 (L 1) had 17 symbols in by cycle 39075 but did not start
  fail run/test=anchors: BENCH FAIL: 211 errors in anchors, after: ERROR cycle 46295: beam 0:
    frame 92 (L 1) had 90 symbols in by cycle 46263 but did not start

With release 1.4's RTL every run passes. The function checks of the ECO's configuration gave 100% of
lines and branches and 93.3% of the mutants (28 of 30) by the design's own bench, with release 1.2's
take-upper survivor (now numbered 24) among the two survivors.

Cones and sweep
---------------

The patched RTL synthesized to 50,129 cells (98 more than release 1.3). ``cones.tcl`` found the 472
changed pins of the list in ``eco/eco2/changed_pins.tcl`` and the 16 new registers:

::

  cones: 488 changed pins, 16 new registers, 2541 cells, 976 leaf nets
  eco: 8 copies of changed clock gates take their gate's new enable
  eco: 2557 cells added, 1147 removed, 3517 nets of the new cones

The eight copies are beam 3's end-group clock gates, which the flow's clock tree stage copied into the
channel (design review H4). The old cones held 2,334 cells in release 1.3's netlist, but most of them
also serve unchanged registers and stay.

Placement, repair and routing
-----------------------------

Legalization with every release cell locked moved the new cells by 0.4 um at the median and 8.4 um at
most. The new registers went onto the leaves of registers of their own units, 0.3 to 3.5 um away.
The repair on the ECO's own nets added no cell. On global routes:

::

  eco: changed pins on global routes, slow max worst slack 173.85 ps
  eco: changed pins on global routes, fast max worst slack 516.53 ps
  eco: changed pins on global routes, slow min worst slack 74.66 ps
  eco: changed pins on global routes, fast min worst slack 31.73 ps

The router left no violation and no antenna violation. Against release 1.3's final DEF
(``eco/scripts/route_changes.py``):

::

  nets in both: 55807, routed again: 1678, removed: 1147, new: 2557
  layer  nets whose wiring on the layer changed
  M1     1542
  M2     1666
  M3     1671
  M4     1288
  M5     403
  M6     96
  M7     30

The new cells stand in the input and queue bands beside each beam's SRAM, where the input stages and
readers are:

.. image:: trial-43-eco-cells.png
   :width: 280
   :alt: ECO 2's cells in red on release 1.3's layout, trial-43

The hold repair after extraction found nothing to do in either mode, and the stage's own figures
equal release 1.3's:

::

  eco_finish: 0 hold buffers, 0 nets routed again
  eco_finish: final, worst slack in ps from extracted parasitics
    func  SS  setup    12.00 (0 failing)  hold   11.58 (0 failing)
    func  FF  setup    18.99 (0 failing)  hold    4.32 (0 failing)
    shift SS  setup   877.67 (0 failing)  hold   14.51 (0 failing)
    shift FF  setup   929.08 (0 failing)  hold    5.18 (0 failing)

Make's targets
--------------

The views target runs make again without the caller's ``-o`` options, so the first views run of
this trial started to rebuild ECO 1 from the changed scripts in the release build, which was stopped
before it wrote a database. ECO 1's final database was checked unchanged (MD5 as clean-28's), and the
release and ECO 1 builds were then given times older than ECO 2's. In a clean build this cannot
happen, because every stage is built in order.

ECO 1 was then rebuilt in a checkout of its own from the new scripts (commit d6ac6f5), from the
same release 1.2 database: its routed and final databases and its final DEF are byte for byte
trial-42's and clean-28's (MD5 29c5d1c1... for the final database), so the generic scripts build
release 1.3 as before.

Own scripts on the ECO's database
---------------------------------

Every own script passed: clock report at SS, FF and TT and in shift mode, lane table, cell mix, scan
shift, four-state run on the patched RTL, view ports on the ECO's views. The lane windows are
release 1.3's, and the forwarded clocks arrive 0.1 ps later on three lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (clean-28)
     - trial-43
   * - skew SS / FF (ps)
     - 68.7 / 44.4
     - 69.9 / 44.8
   * - port registers against their mean, SS / FF (ps)
     - 20.3 / 15.2
     - 20.0 / 15.1
   * - SRAM clock pins against their registers, SS (ps)
     - 32.4
     - 31.4
   * - lane-to-lane forwarded clocks, SS (ps)
     - 8.7
     - 8.7
   * - SLVT share
     - 14.00%
     - 14.54%
   * - scan chains
     - 16, 12,889 flops
     - 16, 12,905 flops (core chains 826 to 828, hclk chain 505)

::

  SCAN PASS: 4455 bits through 16 chains in 1084 shift cycles
  FOUR-STATE PASS: control outputs known in every cycle for 3000 core_clk cycles after reset

The SLVT share rose because the new cones hold 612 SLVT cells of 2,541 (24%), against 97 of the
1,147 removed cells (8.5%). Why synthesis chose more SLVT cells for these cones was not looked into.
The share stays well within the specification's 28%.

Sign-off
--------

The sign-off command on the ECO's configuration (``signoff run signoff/bowfin_sfa_eco2.toml``)
passed 29 checks and failed ``record`` only, because ``runs/signoff.csv`` had no rows for the ECO yet.
A second run with ``--record`` wrote them and passed the same checks:

::

  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bowfin_sfa_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in the trial's checkout, which has no lock beside it; CI compares
the lock. ``signoff run --release`` on the same build then passed with the recorded figures:

::

  PASS  mutants      2 of 2 items passed
        note: survivor 13 (all): ... g_beam[6].u_queue.u_sram.read_enable stuck at 1 at pin ren_in ...
        note: survivor 24 (all): ... 'slot_data & playing_symbols & ~ended' stuck at 1, in the logic of
          g_beam[4].u_queue.take_upper
  PASS  record       20 of 20 items passed
  SIGNOFF PASS bowfin_sfa_eco2: 30 passed; not applicable: lock, antenna, levels, faults

At the release bars the mutants count the design's own bench alone: 93.3% (28 of 30), with release
1.2's two survivors.

::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 1147 changes
        note: clock_tree: frozen.except allows 16 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    9 of 9 items passed
  PASS  goals        7 of 7 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for bowfin_sfa_eco2: run once with --record, and commit it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - release 1.3 (clean-28)
     - trial-43
   * - setup, func SS lane output / register paths / FF (ps)
     - +12.0 / +17.6 / +19.0
     - +12.0 / +17.3 / +19.0
   * - hold, func SS / FF (ps)
     - +11.6 / +4.3
     - +11.6 / +4.3
   * - hold, shift SS / FF (ps)
     - +4.3 / +3.8
     - +3.6 / +3.4 (``scan_in[9]`` to beam 5's ``pair_data[29]``)
   * - port registers against their mean, SS (ps)
     - 19.3
     - 19.1
   * - clock-pin slew at TT (ps)
     - 30.4
     - 30.4
   * - signal slew, SS (ps)
     - 310
     - 313
   * - static IR drop
     - 2.03%
     - 2.03%
   * - power at SS on the workload (mW)
     - 100.28
     - 100.40
   * - synthesized cells / cell area (um2)
     - 50,031 / 9,398.8
     - 50,129 / 9,514.7
   * - placed cells, final
     - 57,125
     - 58,535
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, with the extra bench
     - 96.7%
     - 96.7%, mutant 24 (release 1.2's take-upper survivor) surviving

The ECO's goals held: ``cells_moved`` 0 (at most 0), ``cells_added`` 2,557 (at most 3,200),
``cells_removed`` 1,147 (at most 1,250) and ``nets_rerouted`` 5,381 (at most 6,500).

What was not run
----------------

Trial-43 is not a sign-off of release 1.4: it ran on a build whose release 1.2 and ECO 1 parts came
from ``make eco`` at commit a3ad5a7, not from one clean checkout of the commit that holds ECO 2.
``make signoff`` from a clean checkout, ``signoff run --release`` on its build, and the check that
the clean build's ECO 2 database equals trial-43's are still to be run. The new order of ``make
signoff``, which runs a release's checks beside the next ECO, has not been run yet either. The worst shift-mode hold
path moved to a scan input, 0.4 to 0.7 ps below release 1.3's worst, and was not looked at further.
