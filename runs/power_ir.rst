Power and IR drop of release 1.0
================================

This record was written by make power-record (checks/power_record.py) from
the outputs of make power and make ir in the make signoff of release 1.0 at
5a84482 in a clean clone (runs/release_1_0.rst), and the maps by make ir-maps
(checks/ir_map.py). Every figure and map is the same as in the run at c96c208
(runs/closure_signoff.rst), whose record this replaces. Only this heading and
paragraph were added by hand.

Power and static IR drop of make signoff at 5a84482 in a clean clone. Standard-cell power comes from
the netlist activity of each bench run at SS, 100 C. The static drop is solved on the power grid at
SS and 0.63 V for the full load power and scaled by 1.25. The power check ended with ``CHECK power
PASS`` and the drop check with ``CHECK ir PASS``.

.. list-table:: Power at SS, 100 C (mW)
   :header-rows: 1

   * - workload
     - clock tree
     - registers
     - logic
     - leakage
     - standard cells
     - macros from duty [#duty]_
     - macros, Liberty [#liberty]_
     - block [#duty]_ [#liberty]_
   * - idle
     - 1.909
     - 0.190
     - 0.542
     - 0.787
     - 3.428
     - 0.000
     - 1.547
     - 4.975
   * - one port
     - 3.967
     - 1.872
     - 3.106
     - 0.764
     - 9.709
     - 5.979
     - 1.547
     - 17.235
   * - full load
     - 10.151
     - 6.955
     - 10.986
     - 0.691
     - 28.783
     - 23.993
     - 1.547
     - 54.325

Clock tree, registers and logic are internal and switching power. Leakage is that of every standard
cell.

.. list-table:: Standard-cell power against full load
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - full load (mW)
     - ratio (%)
     - limit (%)
     - result
   * - idle
     - 3.428
     - 28.783
     - 11.9
     - 15
     - pass
   * - one port
     - 9.709
     - 28.783
     - 33.7
     - 40
     - pass

.. list-table:: SRAM enable duty (%)
   :header-rows: 1

   * - instance
     - macro
     - port
     - idle
     - one port
     - full load
     - full load power (mW) [#duty]_
   * - ``gen_port[0].u_partition/u_store.u_ram_high``
     - fakeram7_64x256
     - 0
     - 0.00
     - 69.25
     - 70.17
     - 1.403
   * - ``gen_port[0].u_partition/u_store.u_ram_low``
     - fakeram7_64x256
     - 0
     - 0.00
     - 69.25
     - 70.17
     - 1.403
   * - ``gen_port[0].u_slice.u_flow_table.u_ram``
     - fakeram7_2048x39
     - 0
     - 0.00
     - 91.69
     - 91.23
     - 3.193
   * - ``gen_port[1].u_partition/u_store.u_ram_high``
     - fakeram7_64x256
     - 1
     - 0.00
     - 0.00
     - 69.88
     - 1.398
   * - ``gen_port[1].u_partition/u_store.u_ram_low``
     - fakeram7_64x256
     - 1
     - 0.00
     - 0.00
     - 69.88
     - 1.398
   * - ``gen_port[1].u_slice.u_flow_table.u_ram``
     - fakeram7_2048x39
     - 1
     - 0.00
     - 0.00
     - 91.58
     - 3.205
   * - ``gen_port[2].u_partition/u_store.u_ram_high``
     - fakeram7_64x256
     - 2
     - 0.00
     - 0.00
     - 70.26
     - 1.405
   * - ``gen_port[2].u_partition/u_store.u_ram_low``
     - fakeram7_64x256
     - 2
     - 0.00
     - 0.00
     - 70.26
     - 1.405
   * - ``gen_port[2].u_slice.u_flow_table.u_ram``
     - fakeram7_2048x39
     - 2
     - 0.00
     - 0.00
     - 91.49
     - 3.202
   * - ``gen_port[3].u_partition/u_store.u_ram_high``
     - fakeram7_64x256
     - 3
     - 0.00
     - 0.00
     - 69.42
     - 1.388
   * - ``gen_port[3].u_partition/u_store.u_ram_low``
     - fakeram7_64x256
     - 3
     - 0.00
     - 0.00
     - 69.42
     - 1.388
   * - ``gen_port[3].u_slice.u_flow_table.u_ram``
     - fakeram7_2048x39
     - 3
     - 0.00
     - 0.00
     - 91.58
     - 3.205

.. list-table:: Static IR drop at 1.25 x full load power, SS, 0.63 V
   :header-rows: 1

   * - level
     - rail
     - power (mW) [#duty]_ [#liberty]_
     - worst drop (mV)
     - at 1.25 x (%)
     - limit (%)
     - worst node (um)
     - result
   * - pifo_top
     - VDD
     - 53.70
     - 7.860
     - 1.560
     - 2.0
     - ``gen_port[0].u_partition`` (186.6, 119.7)
     - pass
   * - pifo_top
     - VSS
     - 53.70
     - 8.210
     - 1.629
     - 2.0
     - ``gen_port[2].u_partition`` (594.5, 119.3)
     - pass
   * - pifo_partition
     - VDD
     - 8.89
     - 1.530
     - 0.304
     - 0.4
     - ``FILLER_115_1668`` (91.2, 32.1)
     - pass
   * - pifo_partition
     - VSS
     - 8.89
     - 1.990
     - 0.395
     - 0.4
     - ``FILLER_113_1668`` (91.2, 31.9)
     - pass
   * - both levels
     - VDD
     -
     - 9.390
     - 1.864
     - 2.4
     -
     - pass
   * - both levels
     - VSS
     -
     - 10.200
     - 2.024
     - 2.4
     -
     - pass

The worst drop in mV is at the power that the power check found, and the percentage is of the supply
after scaling by 1.25. The drops of the two levels add, so their sum is held to the two limits
together. The pifo_partition row is that of ``gen_port[2].u_partition``, the partition that draws
most.

.. figure:: ir_map_pifo_top_VDD.png
   :width: 100%

   VDD drop of pifo_top at 1.25 x full load power, the worst in each 0.5 um bin, on a scale of 0 to
   2% of 0.63 V. The ringed node, ``gen_port[0].u_partition`` at (186.6, 119.7) um, is the worst at
   1.559%. A macro or partition draws at one node, drawn as a small square, and grey bins hold no
   node. Squares with a white centre are the 34 bumps of the net.

.. figure:: ir_map_pifo_top_VSS.png
   :width: 100%

   VSS drop of pifo_top at 1.25 x full load power, the worst in each 0.5 um bin, on a scale of 0 to
   2% of 0.63 V. The ringed node, ``gen_port[2].u_partition`` at (594.5, 119.3) um, is the worst at
   1.628%. A macro or partition draws at one node, drawn as a small square, and grey bins hold no
   node. Squares with a white centre are the 36 bumps of the net.

.. figure:: ir_map_pifo_partition_VDD.png
   :width: 100%

   VDD drop of pifo_partition at 1.25 x full load power, the worst in each 0.5 um bin, on a scale of
   0 to 0.4% of 0.63 V. The ringed node, ``FILLER_115_1668`` at (91.2, 32.1) um, is the worst at
   0.303%. A macro or partition draws at one node, drawn as a small square, and grey bins hold no
   node.

.. figure:: ir_map_pifo_partition_VSS.png
   :width: 100%

   VSS drop of pifo_partition at 1.25 x full load power, the worst in each 0.5 um bin, on a scale of
   0 to 0.4% of 0.63 V. The ringed node, ``FILLER_113_1668`` at (91.2, 31.9) um, is the worst at
   0.395%. A macro or partition draws at one node, drawn as a small square, and grey bins hold no
   node.

.. [#duty] Estimate. A macro draws 2.0 mW per fakeram7_64x256 and 3.5 mW per fakeram7_2048x39 at
   full enable, scaled by the enable duty of the netlist run, and the drop runs load each macro with
   that power.
.. [#liberty] Estimate. The fakeram Liberty is typical only. Its leakage and output switching are
   counted and its internal power is left out.
