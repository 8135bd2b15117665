Register switching power
========================

Release 1.0 (run signoff-4) and release 1.1 (run signoff-6) carry the same 7,621 registers, all of them SDFHx1_ASAP7_75t_L. The sign-off command's power run at TT on the bench's workload gives their switching power as 0.661 mW in release 1.0 and 0.785 mW in release 1.1, while their internal power stayed at 5.2 mW. The rise lies in the load on the registers' QN nets. The toggle rates did not change. Under release 1.1's reset rule, synthesis connects the QN outputs of the lanes' loop and product registers to 1.7 to 3.6 times as many gate inputs as before.

Method
------

The sign-off command writes the power of every instance (power/instances.tsv of its run folder), and its activity script sets the toggle rate of every pin (activity/activity.tcl). flow/register_power.py reads both for two runs, classes the registers as flow/power_breakdown.py does, and pairs them by name without synthesis's type suffix, since 2,639 registers changed from ``$_SDFF_PN0_`` to ``$_DFF_P_``. All 7,621 pair up. A register's switching power is the power of its QN net, which is half the load times the square of the supply (0.7 V) times the toggle rate. From this the script derives the load of each register and splits the change into a part from the toggle rate and a part from the load. Given two netlists, it also counts the gate inputs on each QN net, leaving out the scan hop::

  python3 flow/register_power.py /var/cache/sru-rel2-build/signoff/sru /var/cache/sru-rel7-build/signoff/sru \
    --netlists /var/cache/sru-rel2-build/sru/1_synth.v /var/cache/sru-rel7-build/sru/1_synth.v

  before: 7621 registers, internal 5.206 mW, switching 0.661 mW, QN load 4.13 fF weighted by toggles, masters SDFHx1_ASAP7_75t_L 7621
  after: 7621 registers, internal 5.203 mW, switching 0.785 mW, QN load 4.91 fF weighted by toggles, masters SDFHx1_ASAP7_75t_L 7621
  QN toggle rate differs on 0 of 7621 registers
  D toggle rate differs on 0 of 7621 registers
  CLK toggle rate differs on 3766 of 7621 registers, 208.4 to 186.4 toggles per ns summed over them
  master differs on 0 registers
  switching change +124.7 uW: +0.0 uW from the QN toggle rate, +124.7 uW from the QN load
  QN loads weighted by toggles: 1.98 before, 2.61 after

With the routed netlists (layout/final.v of each sign-off run) the same count reads 2.48 and 3.33 loads. The script stops with an error on a table line that it can't read, on a register found in one run only, and on a missing activity script. A cut table (line 44006), a table without one register and a run folder without its activity script each made it stop.

A separate OpenROAD session on each sign-off database (layout/final.odb) with the command's TT Liberty files and TT SPEF read the pin and wire capacitance of every register's QN net (``$net pin_capacitance`` and ``$net wire_capacitance`` at the command's scene). Their sum equals the load derived from the power to within 0.0001% on every register::

  foreach lib $libs { read_liberty $lib }
  read_db layout/final.odb
  read_spef parasitics/TT.spef
  foreach inst [get_cells -filter "ref_name =~ SDFH*" *] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    puts "[get_full_name $inst] [$net pin_capacitance [sta::cmd_scene] max] [$net wire_capacitance [sta::cmd_scene] max]"
  }

Weighted by the toggle rates, the pin capacitance accounts for 0.420 mW of the switching power in release 1.0 and 0.502 mW in release 1.1, the wire for 0.241 and 0.284 mW.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - registers, master and threshold
     - 7,621 SDFHx1, LVT
     - 7,621 SDFHx1, LVT
   * - switching power
     - 0.661 mW
     - 0.785 mW
   * - internal power
     - 5.206 mW
     - 5.203 mW
   * - QN load, weighted by toggle rate
     - 4.13 fF
     - 4.91 fF
   * - of it pin capacitance, wire capacitance (share of switching power)
     - 0.420, 0.241 mW
     - 0.502, 0.284 mW
   * - gate inputs on QN, weighted by toggle rate, synthesized netlist
     - 1.98
     - 2.61
   * - gate inputs on QN, weighted by toggle rate, routed netlist
     - 2.48
     - 3.33
   * - registers with a synchronous reset in the netlist
     - 3,389
     - 750

The lanes account for 105.4 of the 124.7 µW. By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - release 1.0 (µW)
     - release 1.1 (µW)
     - change (µW)
     - QN toggles per ns
     - QN load (fF)
     - gate inputs on QN, synthesized
   * - sru_lane (four)
     - 2,471
     - 447.0
     - 552.4
     - +105.4
     - 0.182
     - 4.07 to 5.03
     - 1.93 to 2.86
   * - sru_reducer
     - 711
     - 147.9
     - 159.5
     - +11.5
     - 0.186
     - 4.57 to 4.92
     - 2.38 to 2.26
   * - top level
     - 1,257
     - 33.6
     - 39.6
     - +6.0
     - 0.021
     - 5.18 to 6.11
     - 1.76 to 1.72
   * - sru_sequencer
     - 255
     - 17.3
     - 19.7
     - +2.4
     - 0.114
     - 2.43 to 2.76
     - 1.06 to 1.32
   * - sru_sk_correct
     - 248
     - 11.5
     - 10.8
     - −0.7
     - 0.039
     - 4.82 to 4.53
     - 2.95 to 3.00
   * - all other units
     - 2,679
     - 3.2
     - 3.3
     - +0.1
     - 0.002
     -
     -

By register group, the largest rises:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - change (µW)
     - QN toggles per ns
     - QN load (fF)
     - gate inputs on QN, synthesized
   * - lane loop_sum
     - 240
     - +24.7
     - 0.240
     - 2.02 to 3.77
     - 1.29 to 3.02
   * - lane loop_carry
     - 232
     - +21.0
     - 0.190
     - 1.83 to 3.78
     - 1.08 to 3.84
   * - lane product_sum_q
     - 224
     - +15.6
     - 0.257
     - 4.28 to 5.38
     - 2.28 to 3.88
   * - lane operand_q
     - 112
     - +14.1
     - 0.335
     - 9.03 to 10.56
     - 1.14 to 1.40
   * - lane product_carry_q
     - 192
     - +11.7
     - 0.128
     - 3.33 to 5.28
     - 2.00 to 3.99
   * - lane middle_carry_q
     - 128
     - +10.2
     - 0.159
     - 4.06 to 6.10
     - 1.84 to 2.02
   * - reducer modulus_4
     - 28
     - +8.5
     - 0.231
     - 4.87 to 10.21
     - 1.25 to 1.20
   * - lane high_carry_q
     - 128
     - +6.0
     - 0.119
     - 4.22 to 5.84
     - 2.80 to 2.94

The 750 registers that keep a synchronous reset in release 1.1 rose by 5.5 µW, and the 6,871 without one by 119.2 µW.

Cause
-----

The rise comes from the load on the QN nets. Activity is ruled out, because the toggle rates of QN and D are identical on all 7,621 registers in the two runs. Master and threshold are ruled out, because every register is SDFHx1 LVT in both. Clock pin power is ruled out too. It appears in the internal part, which fell by 0.003 mW, while the clock toggles of 3,766 gated registers fell by 10.6%, which was not traced further. The load of a clock pin is switched by the clock tree's leaf and is counted in the clock tree class.

The load rose because synthesis built different logic around the registers whose reset was removed. In release 1.0, lane 0's loop_sum[20] took its D from an AND2 with core_rst, the reset term, and drove one OR2 from QN, whose other input is the inverted clear_pipe[2] that zeroes the loop. In release 1.1 its D comes straight from the adder (XNOR2), and QN drives a MAJx2, an AO21x1 and a NOR2x1, with no separate gate left for the clear. The loop_carry, product_sum_q and product_carry_q registers show the same step from one or two gate inputs to three or four. For operand_q and the reducer's modulus_4, the synthesized fanout hardly changed, and the rise lies mostly in the wire and in how placement repair buffered the nets (release 1.0's operand_q[23] of lane 3 drove one BUFx5 with 28 loads behind it, while release 1.1's drives ten NOR2 gates and a BUFx3 directly).

Not checked
-----------

The gates that carried the reset and the clear are counted in the combinational class, which fell by 0.453 mW with 924 fewer cells, together with the threshold swaps. Part of the rise on the registers may be switching power that moved from those gates onto the QN nets, and the net effect on the block was not separated. The power run counts no glitches, so a change in the adders' glitch power is not seen. The wire part of the rise (0.043 mW) was not traced to single placements.
