p03: global placement without timing weights
============================================

p03 started from the p02 grid and ran global placement without
``-timing_driven``, with everything else alike. The placer's timing-driven
mode also buffers and sizes cells during placement, and the flow has no other
timing repair before the clock tree, so the difference is large:

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Setup WNS (ns)
     - TNS (ns)
     - Winding counter loop (ns)
     - Overflow (tracks)
   * - p02
     - timing-driven
     - 0.520
     - 0.000
     - 1.926
     - 8
   * - p03
     - wire length only
     - -3.478
     - -4,444.974
     - -1.051
     - 45

The flow keeps timing-driven global placement (``GPL_TIMING_DRIVEN`` 1).
Scan stitching comes after it and the chains are not timed in the functional
mode, so the timing weights see only functional paths.
