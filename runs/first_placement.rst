First placement at 1.0 GHz
==========================

The whole RTL at LANES = 4 was taken through ``make place`` with eight threads: synthesis, floorplan, power grid, scan swap, global placement, chain stitching, and placement with repair at the slow corner (ideal clocks, placement parasitics, scan_en free so shift paths are timed too).

Tool lines::

  floorplan: cells 7204.7 um2, macros 8426.9 um2
  floorplan: die 213.84 x 142.56 um, core 209.52 x 138.24 um, aspect 1.500
  floorplan: utilization 54.0%
  scan: 7621 flops swapped, 0 plain flops left
  stitch: core chains 502 to 503 flops, spread 0.2%
  [INFO RSZ-0098] No setup violations found
  worst slack max 55.63
  tns max 0.00
  Design area 16311 um^2 56% utilization.
  place: 52032 cells, 6401 SLVT

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
   * - synthesis
     - 116
   * - floorplan
     - 8
   * - power grid
     - 36
   * - scan swap
     - 1
   * - global placement
     - 244
   * - stitching
     - 2
   * - placement and repair
     - 63

The worst setup path is the out_last output against its 500 ps budget, then the lane partial-product registers at about +110 ps. The stall fan-out and the broadcast and constant fan-out into the lanes are inside these figures. The floorplan check passed 91 of 91 items, and a copy of the database with u_cbank0 flipped and moved 3 um south failed it with six items. ``signoff run --early`` on the placed database passed lock, placement (taps), constrained, exceptions and sdc. Its first attempt failed constrained, because a setup false path on scan_in into core_clk flops removed the bound on that crossing; the path now has a maximum delay of 3,500 ps, the 2,500 ps budget plus one core_clk period.

Earlier runs of the same flow on intermediate RTL gave +10.3, +56.3 and +71.6 ps, so the figure moves by about 50 ps with small changes.

Not checked in this run: hold (no clock tree yet), the fast corner, routability and IR drop.

.. image:: trial_place.png

Flops are coloured by unit: lanes 0 to 3 in blue, green, cyan and purple along the south strip, the reducer in red, the correction in orange, the broadcast and scratch stores in brown, the sequencer in pink, the output staging in olive, clock gates in magenta. Other cells are grey and the six SRAMs dark grey, in three back-to-back pairs along the north edge.
