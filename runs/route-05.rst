Route 05: lane windows centred, skew at the edge
================================================

Route-05 ran from the clock tree stage on the placement of route-04 (``make gds clock-reports``,
eight threads). It had three changes: no shift-mode hold buffers on the lane outputs, a lane target
71 ps before the latest register with the lane buffers sized to meet it, and a trim that may also
switch each lane's data inverters and port buffers between SLVT and LVT. The same scripts ran from
a clean checkout in the sign-off run clean-06.

At the placement estimate the lane registers landed at 269.7 to 274.8 ps against a target of
273.5 ps, all on BUFx8 lane buffers with no delay buffer. The forwarded clock stage balanced every
lane to within 6 ps (setup slack 9 to 15 ps, hold slack 16 to 17 ps at the estimate).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (routed, SS, flow report)
     - route-04
     - route-05
     - limit
   * - lane registers
     - 246.0 to 252.2 ps
     - 254.8 to 259.8 ps
     -
   * - core_clk skew
     - 85.8 ps
     - 79.1 ps
     - 80 ps
   * - forwarded clock pins, from the driver's edge
     - 342.8 to 347.0 ps
     - 349.4 to 354.0 ps
     - 350 ps from the pin, about 36 ps later
   * - lane windows, worst setup and hold slack after the trim
     - -23.3 and +27.9 ps
     - +12.3 and +12.4 ps
     - 0
   * - latest and earliest lane data against the clock
     - +53.3 and -2.1 ps
     - +17.7 and -17.6 ps
     - ±35 ps
   * - SRAM clock pins against their registers
     - +20.1 to +40.9 ps
     - +20.7 to +40.4 ps
     - 40 ps

From the trim's log::

    lane 1 before: setup 10.7 ps, hold 16.2 ps, 6 choices
    lane 1 after: setup 13.4 ps, hold 13.1 ps (predicted 13.1)
    lane 5 before: setup 10.7 ps, hold 15.5 ps, 6 choices
    lane 5 after: setup 13.4 ps, hold 12.4 ps (predicted 12.4)

Every lane is now centred in its window with 12 to 15 ps to spare on each side. Without the hold
buffers the routed lane balance came within 5 ps of the placement estimate. The skew met its limit
by only 0.9 ps.

Next
----

The forwarded clocks have about 30 ps to spare against the insertion limit, once counted from the
core_clk pin, so the lane target moves to 65 ps before the latest register, which should leave
about 7 ps of skew margin. Beam 5's SRAM read clock is still 0.4 ps over its offset, so the SRAM
buffers now aim 15 ps before their register. Both changes go into the clock tree stage of the next
clean run.
