# Ovenbird-PIFO

Ovenbird-PIFO is a four-port push-in first-out packet scheduler for one 800G
port group, in the ASAP7 PDK at 892.9 MHz. Each port takes 48-bit packet
descriptors at the south edge, ranks them by start-time fair queuing over 2,048
flows, and keeps them sorted in a hardened partition with two 64x256 SRAMs. The
egress pipeline at the north edge dequeues the smallest rank of a port every
three cycles and gets its 16-bit buffer pointer back in three cycles. An
AXI4-Lite slave on the west edge reaches weights, port enables and counters.
The block has four partitions under one top and twelve SRAM macros.

![pifo_top as built](runs/pifo_top_final.png)

*pifo_top as built (880.2 x 176.04 um): the control region at the west end,
then four slices, each with its flow-table macro and its partition against the
north edge, under the M8 and M9 power meshes. runs/pifo_top_placed.png shows
the cells after placement, runs/pifo_partition_final.png the partition.*

![pifo_top clock nets](runs/pifo_top_clock_nets.png)

*The top's clock nets on the same layout (release 1.0): the trunk and its tap
chains in red, each region's tree in blue, axi_clk in green, each net drawn
from its driver to every load. runs/pifo_top_clock_tree_trial.png shows the
spine and balanced tree of runs/top_clock_spine.rst at global route, and
runs/pifo_top_clock_columns.png the column trees of runs/top_clock_columns.rst.*

## Status

The design is **not signed off**. The partition is signed off (SIGNOFF
PASS). The top meets setup and hold in every mode at SS, TT and FF, but 22 of
the 257 north port registers arrive more than 56 ps after the clock mean at
SS (79.1 ps at worst), so its clocks check stays open. The top's clock tree
also misses the goals set for it: 727.7 ps of insertion to the latest register
against about 600, 187.1 ps of register skew at SS against 60, and 4,663 hold
buffers against about 1,500.

The figures below come from `make signoff` on commit `224784c` in a clean
clone with an empty build folder, followed by `make views` and `make
hold-classes` on its build (make views-check had passed 15 of its 18 SDC views
when these figures were written)
(runs/make_signoff_224784c.rst, runs/make_signoff_summary_224784c.txt). That
commit adds to release 1.0 the SDC views with plain numbers
(runs/views_sdc.rst), a make signoff that runs ir after the top's sign-off
(runs/signoff_memory.rst), and the top's buffer ECO by default
(runs/top_buffer_eco.rst), which closed the hold miss at SS of release 1.0.
The run gave pifo_partition SIGNOFF PASS and pifo_top SIGNOFF FAIL, every own
script passed, and no step was stopped for memory. The top's only failure
was signoff/pending's row for the old hold miss, under which nothing failed
any more. That row has since been removed, so the next make signoff reads the
top as OPEN on clocks alone. This run is not a release.

Since 224784c, two changes are judged at global route only, with no routing
or sign-off. The north dequeue ports and their registers now sit in the
column west of each partition, and the strip north of a partition holds no
row (runs/north_ports.rst). This is the default floorplan, and the partition
is rebuilt with its dequeue pins at the west corner of its north edge. At
global route no port register was over 56 ps at SS, and 16 of slice 2's
were over at TT and FF. The top's clock can be built as column trees below
the spine and tree's taps (`TOP_CLOCK=columns`, runs/top_clock_columns.rst),
which at global route gave 53.1 ps of register skew at SS and +10.7 ps of
hold at FF, but missed setup by 5.0 ps and took 834.7 ps of mean insertion.
The trunk stays the default.

| release | commit | pifo_partition | pifo_top | record |
|---|---|---|---|---|
| 1.0 | `5a84482` | SIGNOFF PASS | SIGNOFF OPEN (slack, clocks) | runs/release_1_0.rst |

The RTL is frozen at commit `a4293c1`, and with it the outline of 880.20 x
176.04 um (154,950 um2).

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between accepted operations per port | 3 | 3 | signoff bench, test=workload |
| dequeue latency, request to pointer | at most 6 cycles | 3 | signoff bench, every run |
| bench runs passing on RTL | 12 of 12 | 12 of 12 | signoff bench |
| gate-level bench on the final netlists | every run | pass (24 of 24 items at the top, 4 of 4 in the partition) | signoff gatesim |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% at both levels (28 of 30, 19 of 20) | signoff mutants |
| RTL line / branch coverage | 90% / 90% | 100% / 100% (partition), 100% / 99.75% (top), with written exclusions | signoff coverage |
| placed cells, whole block (taps and fill aside) | about 109,000 | **131,349** (4 x 26,972 + 23,461), 4,663 of them hold buffers at the top; no cell drives no load | make design-metrics, make hold-classes |
| partition cells after synthesis | nearest 23,000 (40 to 64 sublists) | 26,926 with 40 sublists, the lowest allowed (Sizing in the specification) | signoff size |
| partition setup / hold, every mode | closed | setup +10.9 ps (SS), hold +9.8 ps (FF) | signoff slack |
| top setup / hold, every mode, SS, TT and FF | closed | setup +44.6 ps (SS); hold +0.4 ps at SS, +9.3 ps at TT, +0.2 ps at FF | signoff slack |
| flat timing, both levels, every mode, SS and FF | closed | setup +17.8 ps (SS), hold +11.4 ps (SS) and +0.2 ps (FF) | make flat-timing |
| slew, capacitance, fanout | within Liberty and SDC limits, fanout at most 32 | none over at either level (28 of 28 items at each) | signoff electrical |
| clock slew at TT, port-register skew | 60 ps; 56 ps from the mean | partition within both; top: **22 of 257 port registers over** at SS (deq_ptr[1] 79.1 ps after the mean), 16 at TT, none at FF | signoff clocks |
| top clock tree (goals of the closure work) | about 600 ps insertion, 60 ps skew, about 1,500 hold buffers | **727.7 ps** latest, **187.1 ps** skew at SS (83.5 ps at FF), **4,663** hold buffers | make clock-metrics, make hold-classes |
| partition utilization at placement start | 54% | 54.8% | flow floorplan |
| flops behind clock gates | at least 92% | 98.6% of the block, 16,053 of 16,276 | make gated-share-final |
| SLVT share of cells | at most 28% | 0.02% (21 of 131,349 cells, at the top) | make design-metrics |
| idle / one-port standard-cell power against full load | 15% / 40% | 11.9% / 33.7% (3.43, 9.71 and 28.78 mW of standard cells) | make power, runs/power_ir.rst |
| SRAM enables, idle / one port | none / that port's only | none at idle; with port 0 active, only its flow table and two sublist macros | make power |
| static IR drop at 1.25 x full load, top / partition | 2.0% / 0.4% | 1.63% (VSS) and 1.56% (VDD) from the 70 bumps / 0.395% (VSS) | signoff ir, make ir |
| scan chains shift, SRAMs held off in shift | every chain | 76 chains (80 to 327 flops), 16 per partition (197 to 201), no SRAM enable while shifting | make scan-shift |
| no unknown control output after reset (four-state) | none | none in 2,423 cycles | make four-state |
| DRC / LVS | no class beyond a stock block's | pass at both levels; router recheck: no marker kept (453 and 312 tile markers, on the c96c208 layouts) | signoff drc, lvs; make route-recheck |
| top timing model against flat timing, port 0 | within 5 ps | 2.36 ps at worst (36 arcs, SS, TT and FF) | make views-check |

## Open items

Each item stands in signoff/pending under the key below, with its figures and
cause.

| key | open item |
|---|---|
| merges | sparse neighbouring sublists are never merged, against the requirements' Function section (doc/design_review.rst, open deviations) |
| capacity_per_sublist | a port guarantees 8 descriptors per sublist (320 a port), not 16 |
| partition_group_gating | 82.3% of a partition's flops sit behind a register-group gate, the rest behind the root gate only |
| placed_cells | 131,349 placed cells against about 109,000, at the lowest allowed sublist count |
| top_clock | the top's clock tree misses its insertion, skew and hold-buffer goals (Status above) |
| pifo_top:clocks | 22 of the 257 north port registers are clocked more than 56 ps after the mean at SS |
| route_recheck | tool: the detailed router's own recheck reports markers from its tiling, and make route-recheck stands in (runs/route_recheck.rst) |
| mutant_survivors | six mutants survive, none of which can change an output |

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
| `make gds-partition gds-top` | each level through clock tree, routing, an ECO round on the routed database, timed on its own extraction (in the partition, buffers and resizing for slew, setup and hold; at the top, swaps that keep the routing: VT flavours, HB2xp67 for BUFx2 on hold misses, wider buffers for slew, then the partition's buffer ECO, after which every net is routed again, runs/top_buffer_eco.rst; `TOP_ECO=swaps` stops after the swaps, as release 1.0 did), fill, extraction and GDS; the partition's views for the top; the top's bump list, checked against its straps and the sign-off feed points; with `TOP_CLOCK=tree` the top's clock is a spine and balanced tree in place of the trunk (runs/top_clock_spine.rst), and with `TOP_CLOCK=columns` the same with column trees of the flow's own below the taps (runs/top_clock_columns.rst) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, and the checks below (hours) |
| `make scan-shift four-state` | scan shift simulation of every chain in the final netlists; four-state Icarus simulation of the RTL through reset |
| `make flat-timing clock-metrics design-metrics` | flat timing of both levels' final netlists with each instance's parasitics; insertion delay and skew; utilization, cell classes, SLVT share and cells that drive no load |
| `make power ir` | standard-cell power at idle, one port and full load with duty-scaled macro power and SRAM enables; static IR drop per workload at both levels |
| `make gated-share-final` | share of flops behind a clock gate in the final databases |
| `make views views-check` | the hand-off views of both levels in build/views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode and corner with the port budgets resolved to numbers), the top's timing model against flat timing of the routed top on port 0, and every SDC view read where the sign-off tool is absent, each port's slack against the flow's constraints |
| `make ir-maps power-record RUN=NAME` | pictures of the static drop of each rail at both levels, and a record of the power split, SRAM duty and drop of the last make power and make ir |
| `make hold-classes` | hold buffers of each finished level by the kind of path that they serve |
| `make clock-picture` | a picture of the top's clock nets over its macros (build/flow/pifo_top/clock_nets.png) |
| `make clock-spread` | the spread of the top's register clock arrivals by region, split into tap to gate, gate and gate to register |
| `make route-recheck` | the detailed router's check on each level's final database in tiles of 50 um, each marker checked again in a window of its own, and the kit's deck on windows of the GDS around the markers that stay (a report, outside make signoff) |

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
