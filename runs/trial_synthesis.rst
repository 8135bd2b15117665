Trial synthesis: lane count
===========================

The plan leaves LANES at 3 or 4, to be set at the first synthesis to the value whose cell count comes nearest the planned 51,000. Both were synthesized with the same flow (``make synth`` and ``make synth LANES=3``, which synthesizes a copy of the package with three lanes).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area without macros (um²)
     - flops
     - SLVT share
   * - 4
     - 53,048
     - 7,033
     - 7,621
     - 16.2%
   * - 3
     - 48,044
     - 6,312
     - 7,009
     - 11.7%

Four lanes are 2,048 cells above the plan and three lanes 2,956 below, so LANES stays at 4. An earlier synthesis of the same RTL before the last datapath changes gave 53,496 and 48,185 cells.

The average cell is 0.133 um² rather than the plan's 0.11 um², so the core at 54% comes out at 209.52 by 138.24 um rather than 197 by 132 um. The datapath alone (four lanes, the reducer and the correction) accounts for about 44,000 cells in unit syntheses: each lane about 5,700, the reducer 12,900 (900 of its flops hold the modulus table) and the correction 8,600.
