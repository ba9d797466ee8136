Trial-42: ECO 1 on release 1.2's database
==========================================

Trial-42 is the first run of the ECO 1 stages (the plan, ECO 1) on release 1.2's final database, as
clean-27 built it (byte for byte clean-24's). It ran the stages one by one from the commits that lead
to the ECO's scripts, with the patched RTL of ``eco/rtl.patch`` and 8 threads, and then the sign-off
command on the ECO's configuration and the project's own scripts on the ECO's final database. The
bench at that point was release 1.2's, applied to the patched RTL, so its figures say nothing yet
about the restart itself.

Cones and sweep
---------------

The patched RTL synthesized to 50,031 cells (91 more than release 1.2). ``cones.tcl`` found the 597
changed pins (560 counter bits, 35 clock-gate enables and the D inputs of the two new registers):

::

  cones: 597 changed pins, 2 new registers, 1915 cells, 616 leaf nets
  eco: 1917 cells added, 1554 removed, 2531 nets of the new cones

A first version of the stage stopped inside its sweep with ``malloc(): unsorted double linked list
corrupted``. It kept net handles across ``odb::dbNet_destroy`` and read a destroyed net again. The
sweep now keeps nets by name and looks each one up before use.

Placement and repair
--------------------

The new cells were placed at the mean of the release cells that they connect to and legalized with
every release cell locked: 0.5 um at the median and 4.6 um at most. The picture shows them in the
register band between the columns' north SRAMs, where the counters stand, and a few beside the event
registers that they read.

.. image:: trial-42-eco-cells.png
   :width: 280
   :alt: ECO 1's cells in red on release 1.2's layout, trial-42

A first try at the repair in this stage ran ``repair_timing -setup`` and ``-hold`` over the whole
design on placement estimates. The estimate put 272 setup and 650 hold misses on release paths that
meet timing with extracted parasitics, and the hold repair then stopped with RSZ-3009 when it tried
to buffer a release register's net. The stage now holds every net but its own, runs
``repair_design`` and the hold repair with a margin of 2 ps only, and reports the changed pins on
global routes before the router runs:

::

  eco: changed pins on global routes, slow max worst slack 241.55 ps
  eco: changed pins on global routes, fast max worst slack 547.41 ps
  eco: changed pins on global routes, slow min worst slack 75.34 ps
  eco: changed pins on global routes, fast min worst slack 29.46 ps

The first review of the plan (design review E1) had moved the restart bit into a core register
before this run, so no hclk path reaches the counters.

Routing
-------

``detailed_route`` on the changed nets took 6 min 31 s on 8 threads and left no violation and no
antenna violation. Against release 1.2's final DEF (``eco/scripts/route_changes.py``):

::

  nets in both: 55035, routed again: 884, removed: 1554, new: 1919
  layer  nets whose wiring on the layer changed
  M1     854
  M2     881
  M3     880
  M4     532
  M5     80
  M6     14
  M7     4

The router kept M6 and M7 but for 18 nets and M5 but for 80, and reworked the lower layers around the
new cells. The sign-off command counted 4,355 nets rerouted (the changed, removed and new nets).

Hold after routing
------------------

On extracted parasitics, one endpoint missed hold at FF in both modes by 2.01 ps: the scan input of
``u_scheduler.g_beam[4].queue_index[6]``, fed by ``u_scheduler.missed_anchor_event``. That register is
a counter event, and its net lost the old cone's loads, so its output got faster. The hold repair
cannot buffer a release net, so ``eco_finish.tcl`` puts a delay cell (HB1xp67) in front of each pin
that the repair leaves below its margin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst slack (ps), stage's own sessions
     - after routing
     - after the delay cell
     - release 1.2's stage figures
   * - func SS setup / hold
     - +12.00 / +11.58
     - +12.00 / +11.58
     - +12.0 / +11.6
   * - func FF setup / hold
     - +18.99 / -2.01
     - +18.99 / +4.32
     - +19.0 / +4.6
   * - shift SS setup / hold
     - +877.15 / +12.56
     - +877.14 / +12.55
     -
   * - shift FF setup / hold
     - +928.89 / -2.01
     - +928.87 / +4.85
     -

The stage's own figures come from one-corner sessions of ``signoff/scripts/corner.tcl``; in shift mode
these leave out the registers behind clock gates, which the sign-off command times.

Own scripts on the ECO's database
---------------------------------

Every own script passed: clock report at SS, FF and TT and in shift mode, lane table, cell mix, scan
shift, four-state run on the patched RTL, view ports on the ECO's views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (clean-24)
     - trial-42
   * - skew SS / FF (ps)
     - 69.4 / 44.7
     - 68.7 / 44.4
   * - port registers against their mean, SS / FF (ps)
     - 20.2 / 15.3
     - 20.3 / 15.2
   * - SRAM clock pins against their registers, SS (ps)
     - 31.4
     - 32.4
   * - lane-to-lane forwarded clocks, SS (ps)
     - 8.8
     - 8.7
   * - SLVT share
     - 14.05%
     - 14.00%
   * - scan chains
     - 16, 12,887 flops
     - 16, 12,889 flops (hclk chain 505, one core chain 826)

Sign-off
--------

The sign-off command on the ECO's configuration (``signoff run signoff/bowfin_sfa_eco1.toml``) passed
30 checks and failed ``record`` only, because ``runs/signoff.csv`` had no rows for the ECO yet:

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl ...      12913 of 12913 registers' next states proved equal to the RTL
  PASS  crossings    9 of 9 items passed
  PASS  goals        7 of 7 items passed
  ERROR record       0 of 1 items passed
  figures: cells_added=1919 cells_removed=1554 cells_resized=0 cells_moved=0 nets_rerouted=4356

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - release 1.2 (clean-24)
     - trial-42
   * - setup, func SS (lane output) / FF (ps)
     - +12.0 / +19.0
     - +12.0 / +19.0
   * - hold, func SS / FF (ps)
     - +11.6 / +4.6
     - +11.6 / +4.3
   * - hold, shift SS / FF (ps)
     - +4.5 / +3.7
     - +4.3 / +3.8
   * - port registers against their mean, SS (ps)
     - 19.2
     - 19.3
   * - clock-pin slew at TT (ps)
     - 30.4
     - 30.4
   * - static IR drop
     - 2.03%
     - 2.03%
   * - power at SS on the workload (mW)
     - 100.27
     - 100.28
   * - synthesized cells / cell area (um2)
     - 49,940 / 9,378.7
     - 50,031 / 9,398.8
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 99.6% (the restart branch, which release 1.2's bench never takes)
   * - mutants
     - 96.7% with the extra bench
     - 96.7% with the extra bench, mutant 23 surviving

The ECO's goals held: ``cells_moved`` 0 (at most 0), ``cells_added`` 1,919 (at most 2,400),
``cells_removed`` 1,554 (at most 1,650) and ``nets_rerouted`` 4,356 (at most 6,000).

Lane table
----------

The lane table (``views/eco1/lane_timing.csv`` against ``views/lane_timing.csv``) gives every lane's
earliest and latest data edge exactly as release 1.2 at SS and FF. Each forwarded clock arrives
0.3 to 0.6 ps later, from the two new registers' load on the trees:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - lane, SS
     - fwd_clk insertion, release 1.2 / trial-42 (ps)
     - earliest data (ps)
     - latest data (ps)
   * - 0
     - 333.5 / 334.1
     - -15.8
     - +17.7
   * - 2
     - 334.7 / 335.2
     - -18.4
     - +16.7
   * - 4
     - 339.7 / 340.2
     - -17.6
     - +15.1
   * - 7
     - 336.4 / 336.9
     - -16.8
     - +16.0

Not run here: the ECO's own bench runs (they came later), ``signoff run --release`` and a
``make signoff`` from a clean checkout.
