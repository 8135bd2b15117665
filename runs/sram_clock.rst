SRAM clock arrivals at global route and on extraction
=====================================================

The six SRAMs take their clock from a buffer of their own beside the clk pin, fed one level above the nearest leaf of the ungated registers (flow/cts.tcl). The global-route stage (flow/grt.tcl) repairs hold at FF to 10 ps on the parasitics that it estimates from the global routes, so a late estimate of an SRAM clock pin adds hold buffers in front of that SRAM's inputs. Release 1.2's open items give the estimate of the SRAM clock pins as 45 to 52 ps later than extraction, without the extracted need of those buffers. This record reads both on the first full pass of release 2.0 (run signoff-10, commit cf1ce27) at 909 ps, the stage databases of its global-route stage (5_grt.odb, and 4_cts.odb for the tree) and its final database with the flow's extraction (6_final.odb and 6_final.spef, one SPEF for both corners).

Method
------

flow/sram_clock_arrivals.tcl loads a database at one corner with the flow's liberty, kit RC, clock wire RC and SDC, with propagated clocks. Given ARRIVAL_SPEF it reads that extraction. Otherwise it sets the stage's routing layers and runs ``estimate_parasitics -global_routing`` on the guides that 5_grt.odb keeps, so the estimate is the one that the stage's last ``estimate_parasitics -global_routing`` made after its incremental route. The worst slack that it prints matches the stage's metrics (hold 7.8 ps at FF, setup 7.1 ps at SS on 5_grt.odb, hold 5.6 ps and setup 20.0 ps on 6_final.odb). It prints the late and early rise arrival at each SRAM clock pin and the mean over the 7,795 core_clk register clock pins (edge-triggered registers, SRAMs excluded). The late arrival is the capture clock of a hold check at the SRAM, so the tables give it. The script fails with a FAIL line when an SRAM or its clk pin is missing or the pin has no clock arrival.

::

  ARRIVAL_ODB=$stages/5_grt.odb ARRIVAL_CORNER=fast SDC=constraints/func.sdc CORE_CLK_PS=909 \
    openroad -threads 4 -exit -no_init flow/sram_clock_arrivals.tcl
  ARRIVAL_ODB=$build/6_final.odb ARRIVAL_SPEF=$build/6_final.spef ARRIVAL_CORNER=fast \
    SDC=constraints/func.sdc CORE_CLK_PS=909 openroad -threads 4 -exit -no_init flow/sram_clock_arrivals.tcl

The same two commands ran at ARRIVAL_CORNER=slow. Tool lines at FF, estimate then extraction::

  sram_clock: fast estimate u_obuf0.u_ram/clk    late  223.1 ps  early  195.4 ps  late minus register mean   0.8 ps
  sram_clock: fast estimate register mean        late  222.3 ps  early  191.5 ps  (7795 pins)
  sram_clock: fast estimate worst min slack 7.8 ps
  sram_clock: fast extracted u_obuf0.u_ram/clk    late  179.8 ps  early  156.3 ps  late minus register mean -10.5 ps
  sram_clock: fast extracted register mean        late  190.3 ps  early  162.6 ps  (7795 pins)
  sram_clock: fast extracted worst min slack 5.6 ps

On a copy of 5_grt.odb with u_cbank1's SRAM deleted and u_obuf1's clk pin disconnected, the script stopped with exit code 1::

  FAIL sram_clock: no clk pin of fakeram_256x128 in u_cbank1
  FAIL sram_clock: u_obuf1.u_ram/clk has no clock arrival
  FAIL sram_clock: 2 pins missing or without a clock arrival

Arrivals
--------

Late clock arrival at each SRAM clock pin and at the register mean, the SRAM's arrival less the register mean, and the global-route estimate less extraction (ps):

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - estimate
     - extracted
     - estimate less extracted
     - less register mean, estimate
     - less register mean, extracted
   * - u_ibuf0
     - FF
     - 226.0
     - 183.2
     - 42.8
     - 3.7
     - −7.1
   * - u_ibuf1
     - FF
     - 220.8
     - 179.7
     - 41.1
     - −1.4
     - −10.6
   * - u_cbank0
     - FF
     - 222.0
     - 180.3
     - 41.7
     - −0.3
     - −10.0
   * - u_cbank1
     - FF
     - 218.3
     - 177.6
     - 40.7
     - −4.0
     - −12.7
   * - u_obuf0
     - FF
     - 223.1
     - 179.8
     - 43.3
     - 0.8
     - −10.5
   * - u_obuf1
     - FF
     - 225.9
     - 181.9
     - 44.0
     - 3.6
     - −8.4
   * - register mean
     - FF
     - 222.3
     - 190.3
     - 32.0
     -
     -
   * - u_ibuf0
     - SS
     - 350.0
     - 288.5
     - 61.5
     - 0.2
     - −11.0
   * - u_ibuf1
     - SS
     - 344.1
     - 284.1
     - 60.0
     - −5.6
     - −15.5
   * - u_cbank0
     - SS
     - 344.9
     - 285.0
     - 59.9
     - −4.8
     - −14.5
   * - u_cbank1
     - SS
     - 341.7
     - 282.4
     - 59.3
     - −8.0
     - −17.1
   * - u_obuf0
     - SS
     - 346.7
     - 285.0
     - 61.7
     - −3.0
     - −14.6
   * - u_obuf1
     - SS
     - 350.7
     - 287.3
     - 63.4
     - 0.9
     - −12.2
   * - register mean
     - SS
     - 349.7
     - 299.5
     - 50.2
     -
     -

The early arrivals of the estimate lie 36.8 to 39.8 ps after extraction at the SRAM clock pins and 28.9 ps at the register mean at FF. The routed database before the ECO stage (5_route.odb with its extraction) gave the same extracted arrivals within 0.1 ps.

Hold buffers of the global-route stage
--------------------------------------

The stage's buffers were taken as flow/hold_at_grt.tcl takes them, the HB cells of 5_grt.odb that 4_cts.odb lacks, each followed through the hold buffers behind it. Each was then classed by the endpoint of the worst hold path at FF through its output, and on every path that ends at an SRAM input the slack without the buffer was estimated as the path's slack less the cell delay of the stage's buffers on it (the arrival at the buffer's output less that at its input). The wires to and from the buffer and the lighter load on its driver were left as they are, so the figure is approximate. The reading ran in a session that is not in the repository, at FF with the settings above, on 5_grt.odb (estimate) and on 6_final.odb with 6_final.spef, and its commands were::

  find_timing_paths -path_delay min -through [get_pins $buffer/Y] -group_path_count 1
  find_timing_paths -path_delay min -through [get_pins $buffer/Y] -to [get_pins $sram_pin] -group_path_count 1
  get_property $path points

It reported, the last line on the estimate only::

  hold_sram: 217 hold buffers added at global route, 0 of them directly on 0 SRAM input pins
  hold_sram: buffers by the endpoint of the worst path through them: SI 66 D 149 SRAM 2, 0 not in the database
  hold_sram: 2 of 796 timed SRAM inputs have one of the stage's buffers on their worst hold path

The stage inserted 217 buffers (RSZ-0032 in its log, 218 endpoints found). None drives an SRAM pin, and the worst path through two of them ends at an SRAM input. Both are paths from the constant loader's registers into u_cbank0 and u_cbank1:

.. list-table::
   :header-rows: 1

   * - buffer, endpoint
     - slack, estimate
     - without the buffer, estimate
     - slack, extracted
     - buffer delay, extracted
     - without the buffer, extracted
   * - hold5755, loader_wdata[18] to wd_in[18]
     - 53.79
     - 4.94
     - 64.56
     - 47.69
     - 16.87
   * - hold5772, loader_addr[0] to u_cbank0 addr_in[0]
     - 53.06
     - 1.59
     - 53.98
     - 51.33
     - 2.66

The worst path through hold5755 ends at u_cbank0's wd_in[18] on the estimate and at u_cbank1's on extraction. The worst path into u_cbank0's addr_in[0] does not pass hold5772 and has 18.85 ps on the estimate and 25.34 ps on extraction.

Finding
-------

In this build the global-route estimate is late everywhere in the tree, by 32.0 ps at the register mean and by 40.7 to 44.0 ps at the SRAM clock pins at FF (50.2 and 59.3 to 63.4 ps at SS). Against the registers, the part that is the SRAMs' own is 8.7 to 12.0 ps at FF. At FF the estimate puts the SRAM clock pins within 4.0 ps of the register mean, while extraction puts them 7.1 to 12.7 ps before it, so an SRAM input launched from a register has on average 9 to 12 ps more hold slack on the routed block than the stage saw. The estimate no longer pushes the SRAM inputs under the margin. Of the 217 hold buffers only two serve SRAM inputs, where the record of the hold buffers at global route counted 133 in release 1.1 and 124 in release 1.2. On extraction one of them is not needed against the 10 ps margin (16.87 ps without it) and the other still is (2.66 ps). The hold buffers of this build's global-route stage sit in front of register D pins (149) and scan inputs (66).

Not checked
-----------

The reading of the stage's buffers ran on the final database after the ECO and threshold recovery stages, which changed cells on some paths (hold5755's path gained 4.5 ps from the routed database to the final one). The slack without a buffer is an estimate on one path, and paths into an SRAM through a buffer that are not that buffer's worst path were not read. The 215 buffers on register paths were not read against extraction. The count of SRAM inputs with a stage buffer on their worst path was made on the estimate only, since the build folder was emptied by the next run before it could be repeated on extraction. Why the estimate of the clock nets is late, at the registers as well, was not examined. Only the func constraints with scan_en free, the flow's own, were timed.
