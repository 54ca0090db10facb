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

The design is **not signed off**. The RTL is complete at full size and passes
its bench; both levels are placed and meet setup at placement. The back-end
stages have taken the partition once through clock tree, routing and GDS, on
the RTL before pipelining, with no overflow, no router violation and clean
sign-off drc, lvs and routing (runs/partition_first_route.rst). The top's
clock tree still needs its own plan, and the routed sign-off of both levels
on the current RTL is the next milestone. Figures below come from commit
`f4730b4` unless a row names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between accepted operations per port | 3 | 3 | bench test=workload |
| dequeue latency, request to pointer | at most 6 cycles | 3 | bench, every run |
| bench runs passing on RTL | 12 of 12 | 12 of 12 | signoff --only bench |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | make ci at commit 48ff26c |
| RTL line / branch coverage | 90% / 90% | 100% / 99.75% | signoff --only coverage at commit 48ff26c RTL (not yet in CI) |
| partition cells after synthesis | nearest 23,000 (40 to 64 sublists) | 27,673 with 40 sublists (33,510 with 64 at first synthesis) | runs/pipelined_placement.rst |
| top cells of its own after synthesis | about 17,000 | 16,823 | runs/pipelined_placement.rst |
| placed cells, whole block (four partitions and the top, taps and fill aside) | about 109,000 | 131,033 (4 x 28,207 + 18,205) | runs/pipelined_placement.rst |
| partition setup WNS at placement, SS | -56 ps or better | +0.8 ps, TNS 0 | runs/pipelined_placement.rst |
| top setup WNS at placement, SS | -56 ps or better | +54.3 ps, TNS 0 (hold -58.9 ps before the clock tree) | runs/pipelined_placement.rst |
| partition utilization, cells and macros over the core | 54% at placement start | 54.4% at start, 56.0% placed | flow floorplan check |
| flops behind clock gates | at least 92% | 98.6% of the block (partition flops behind their root gates; register-group gates alone: top 93.5%, partition 82.3%) | make gated-share |
| SLVT share of cells | at most 28% | 0% (RVT and LVT only) | runs/pipelined_placement.rst |
| setup and hold in every mode, SS and FF, routed | closed | not run | next milestone |
| idle / one-port power against full load | 15% / 40% | not run | next milestone |
| static IR drop, top / partition | 2.0% / 0.4% | not run | next milestone |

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
| `make ci` | the checks of every landing: sign-off of design, bench and mutants, the partition unit bench, the partition flow through global placement with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` on both levels |
| `make sim` | every bench run on the RTL (Verilator) |
| `make unit` | the partition unit bench with its directed scenarios |
| `make place-partition place-top` | synthesis to placement of each level, with reports and pictures in build/flow/ |
| `make gds-partition` | the partition through clock tree, routing, fill, extraction, GDS and its views for the top |
| `make gated-share` | share of flops behind a clock gate, on the placed databases |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level bench and reference model, partition unit bench, simulation models of the fakeram macros and the clock-gate cell |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts, constraints by mode |
| signoff/ | sign-off configuration per level with the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
