# Ovenbird-PIFO

Ovenbird-PIFO is a four-port push-in first-out packet scheduler for one 800G
port group, in the ASAP7 PDK at 892.9 MHz. Each port takes 48-bit packet
descriptors at the south edge, ranks them by start-time fair queuing over 2,048
flows, and keeps them sorted in a hardened partition with two 64x256 SRAMs. The
egress pipeline at the north edge dequeues the smallest rank of a port every
three cycles and gets its 16-bit buffer pointer back in three cycles. An
AXI4-Lite slave on the west edge reaches weights, port enables and counters.
The block has four partitions under one top and twelve SRAM macros.

![pifo_top after placement](runs/pifo_top_placed.png)

*pifo_top after placement (880.2 x 176.04 um), from the routed sign-off run
before the M8 and M9 meshes: the control region at the west end, then four
slices, each a flow-table macro, its rank-ALU column and its partition against
the north edge. runs/pifo_top_mesh.png shows the current grid.*

## Status

The partition is **signed off**; the top is **not**. The RTL is frozen at
commit `a4293c1`, and with it the outline of 880.20 x 176.04 um. Figures below
come from the runs named in each row (runs/eco_and_grid.rst): the partition's
layout was built with the flow of commit `c675807`, and the top's with the
flow of `757e923`, except that its eco stage was bypassed (the stage stopped
on a router error, and the routed database was taken in its place). The eco
stage has changed since `c675807`, so a rebuild from this commit runs it
again on the partition as well, and `make signoff` has not yet been run end to
end from a clean checkout.

`signoff run signoff/pifo_partition.toml` ends in SIGNOFF PASS (27 checks,
runs/pifo_partition_signoff.txt). The eco stage on the routed partition took
setup from -15.4 to +10.4 ps and removed the nine slew misses.

The top's sign-off run had not finished at landing; runs/eco_and_grid.rst
lists what it had passed. Its layout misses hold by 12.2 ps at FF on the scan
inputs that the eco stage was to repair, and setup by 9.2 ps at SS on a clock
gate's enable in the flow's timing (+8.4 ps in flat timing). The top's power
grid is now a mesh on M8 and M9, fed at the 70 bumps listed in its sign-off
configuration, and its static drop at 1.25 x full load is 1.59% against its
2.0% share (0.24% in the partition). Every open item stands in
signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between accepted operations per port | 3 | 3 | bench test=workload |
| dequeue latency, request to pointer | at most 6 cycles | 3 | bench, every run |
| bench runs passing on RTL | 12 of 12 | 12 of 12 | signoff bench |
| mutants caught, top, all / control | 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | signoff pifo_top |
| mutants caught, partition, all / control | 85% / 70% | 93.3% / 95% | signoff pifo_partition |
| RTL line / branch coverage | 90% / 90% | 100% / 100% (partition), 100% / 99.75% (top), with written exclusions | signoff coverage, both levels (in CI) |
| placed cells, whole block (taps and fill aside) | about 109,000 | 141,142 (4 x 28,967 + 25,274), 6,068 of them hold buffers at the top | make design-metrics |
| partition cells after synthesis | nearest 23,000 (40 to 64 sublists) | 27,671 with 40 sublists | signoff pifo_partition size |
| partition setup / hold, every mode, SS and FF | closed | setup +10.4 ps (SS), hold +8.8 ps (FF), shift setup +3.95 ns | signoff pifo_partition (PASS) |
| top setup / hold, every mode, SS and FF | closed | func SS setup -9.2 ps, hold -2.2 ps; FF hold -12.2 ps; TT setup +195.5 ps, hold -1.3 ps (eco stage bypassed in this layout) | signoff pifo_top timing reports (run not finished at landing) |
| flat timing, both levels, every mode, SS and FF | closed | SS: setup +8.4 ps, hold +1.2 ps; FF: hold -12.2 ps in every mode (scan-input and AXI paths, the eco repair that the top missed) | make flat-timing |
| slew, capacitance, fanout | within Liberty and SDC limits | partition: none over; top: 3 pins over 320 ps at SS, up to 348.7 ps | signoff electrical (partition), signoff pifo_top timing reports |
| partition utilization at placement start | 54% | 54.4% | flow floorplan check |
| flops behind clock gates | at least 92% | 98.6% of the block, 16,053 of 16,276 (register-group gates alone: top 93.5%, partition 82.3%) | make gated-share-final |
| SLVT share of cells | at most 28% | 0% (RVT and LVT only) | make design-metrics |
| idle / one-port standard-cell power against full load | 15% / 40% | 13.0% / 34.6% (3.63, 9.67 and 27.93 mW of standard cells; block 5.17, 17.19 and 53.47 mW with macros) | make power |
| SRAM enables, idle / one port | none / that port's only | none at idle; with port 0 active, only its flow table and two sublist macros | make power |
| static IR drop at 1.25 x full load, top / partition | 2.0% / 0.4% | 1.59% (VSS) and 1.52% (VDD) from the 70 bumps / 0.24%, on the routed layouts of runs/eco_and_grid.rst | make ir (the top's three sessions run with its commands by hand) |
| scan chains shift, SRAMs held off in shift | every chain | 76 chains (80 to 327 flops), 16 per partition (197 to 201), no SRAM enable while shifting | make scan-shift |
| no unknown control output after reset (four-state) | none | none in 2,423 cycles | make four-state |
| DRC / LVS | no class beyond a stock block's | pass at both levels | signoff drc, lvs |

Capacity is 320 descriptors per port (8 per sublist, 40 sublists), and
sublists are never merged. Both depart from the requirements' Function section
and are listed as open deviations in doc/design_review.rst. Every open item
stands in signoff/pending with its figure.

## Documents

- doc/specification.rst: the design, its pipelines and slot schedules,
  memories, clocks and modes, floorplan, power grid and timing budgets.
- doc/interface.rst: ports, transfer rules and registers, precise enough to
  verify from.
- doc/integration.rst: what chip integration must provide.
- doc/design_review.rst: review findings with their fixes and tests.
- runs/: the table of runs and a record of each run that decided something.

## Tools

The project needs `signoff` (the sign-off command installed on the machine; it
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: sign-off of design, bench, coverage and mutants, the partition unit bench, the partition flow through global placement with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` on both levels |
| `make sim` | every bench run on the RTL (Verilator) |
| `make unit` | the partition unit bench with its directed scenarios |
| `make place-partition place-top` | synthesis to placement of each level, with reports and pictures in build/flow/ |
| `make gds-partition gds-top` | each level through clock tree, routing, an ECO round on the routed database (slew, setup and hold, timed on its own extraction), fill, extraction and GDS; the partition's views for the top; the top's bump list, checked against its straps and the sign-off feed points |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, and the checks below (hours) |
| `make scan-shift four-state` | scan shift simulation of every chain in the final netlists; four-state Icarus simulation of the RTL through reset |
| `make flat-timing clock-metrics design-metrics` | flat timing of both levels' final netlists with each instance's parasitics; insertion delay and skew; utilization, cell classes and SLVT share |
| `make power ir` | standard-cell power at idle, one port and full load with duty-scaled macro power and SRAM enables; static IR drop per workload at both levels |
| `make gated-share-final` | share of flops behind a clock gate in the final databases |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level bench and reference model, partition unit bench, simulation models of the fakeram macros and the clock-gate cell |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts, constraints by mode |
| checks/ | the project's own checks beside `signoff` |
| signoff/ | sign-off configuration per level with the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
