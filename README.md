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

*pifo_top after placement (880.2 x 176.04 um): the control region at the west
end, then four slices, each a flow-table macro, its rank-ALU column and its
partition against the north edge.*

## Status

The design is **not signed off**. The RTL is frozen at commit `a4293c1` (the
bench and sign-off configurations have changed since, the RTL has not), and
with it the outline of 880.20 x 176.04 um. Both levels have been routed to GDS
on the frozen RTL and judged by `signoff`. Figures below come from the runs
named in each row, on the layouts built with the flow of commit `fdbdcf8`
and the RTL of `a4293c1`; runs/routed_signoff.rst has the record.

`signoff run` on the partition passes every check but two: setup misses by
15.4 ps at SS on six reset paths from core_rst_n, and nine pins exceed the
320 ps slew limit by up to 4.1 ps (runs/routed_signoff.rst). The top's run is
had not finished when this commit landed; runs/routed_signoff.rst lists what
it had found. The top's IR drop (3.3% at 1.25 x full load against its 2.0%
share, an estimate before detailed routing) is the largest open item. Every open
item stands in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between accepted operations per port | 3 | 3 | bench test=workload |
| dequeue latency, request to pointer | at most 6 cycles | 3 | bench, every run |
| bench runs passing on RTL | 12 of 12 | 12 of 12 | signoff bench |
| mutants caught, top, all / control | 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | signoff pifo_top |
| mutants caught, partition, all / control | 85% / 70% | 93.3% / 95% | signoff pifo_partition |
| RTL line / branch coverage | 90% / 90% | 100% / 100% (partition), 100% / 99.75% (top), with written exclusions | signoff coverage, both levels (in CI) |
| placed cells, whole block (taps and fill aside) | about 109,000 | 139,524 (4 x 28,942 + 23,756) | make design-metrics |
| partition cells after synthesis | nearest 23,000 (40 to 64 sublists) | 27,671 with 40 sublists | signoff pifo_partition size |
| partition setup / hold, every mode, SS and FF | closed | setup -15.4 ps at SS in func and capture (six reset paths), hold +5.1 ps at FF, shift +3.9 ns | signoff pifo_partition |
| top setup / hold, every mode, SS and FF | closed | not complete at landing: capture SS setup +64.3 ps / hold +31.3 ps, func and capture FF setup +546 ps / hold +11.1 ps, TT met (partial sign-off run) | signoff pifo_top |
| flat timing, both levels, every mode, SS and FF | closed | func SS: setup +16.9 ps, hold -8.3 ps (scan inputs of four top flops in slice 2); the other five sessions did not finish before landing | make flat-timing |
| slew, capacitance, fanout | within Liberty and SDC limits | partition: 9 pins at up to 324.1 ps against 320 ps (SS); top: not complete at landing | signoff electrical |
| partition utilization at placement start | 54% | 54.4% | flow floorplan check |
| flops behind clock gates | at least 92% | 98.6% of the block (register-group gates alone: top 93.5%, partition 82.3%) | make gated-share-final |
| SLVT share of cells | at most 28% | 0% (RVT and LVT only) | make design-metrics |
| idle / one-port standard-cell power against full load | 15% / 40% | 12.5% / 34.2% (3.49, 9.52 and 27.82 mW of standard cells; block 5.03, 17.05 and 53.37 mW with macros) | make power |
| SRAM enables, idle / one port | none / that port's only | none at idle; with port 0 active, only its flow table and two sublist macros | make power |
| static IR drop at 1.25 x full load, top / partition | 2.0% / 0.4% | 3.33% / 0.22% (estimate: top before detailed routing with placement parasitics, routed partition); the run on the final top did not finish before landing | make ir |
| scan chains shift, SRAMs held off in shift | every chain | 76 chains (80 to 327 flops), 16 per partition, no SRAM enable while shifting | make scan-shift |
| no unknown control output after reset (four-state) | none | none in 2,423 cycles | make four-state |
| DRC / LVS | no class beyond a stock block's | partition: drc and lvs pass; top: see runs/routed_signoff.rst | signoff drc, lvs |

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
