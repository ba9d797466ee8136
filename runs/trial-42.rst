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
   :widths: 20 16 16 16 16 16

   * - worst slack (ps)
     - release 1.2 (clean-24)
     - trial-42 routed
     - trial-42 final
     - sign-off, trial-42
     -
   * - func SS setup / hold
     - +12.0 / +11.6
     - +12.00 / +11.58
     - +12.00 / +11.58
     - 
     -
   * - func FF setup / hold
     - +19.0 / +4.6
     - +18.99 / -2.01
     - +18.99 / +4.32
     -
     -
   * - shift SS setup / hold
     - 
     - +877.15 / +12.56
     - +877.14 / +12.55
     -
     -
   * - shift FF setup / hold
     - +3.7 hold
     - +928.89 / -2.01
     - +928.87 / +4.85
     -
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
