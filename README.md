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

*pifo_top as built by make signoff at 701608f (880.2 x 176.04 um): the control region at the west end,
then four slices, each with its flow-table macro and its partition against the
north edge, under the M8 and M9 power meshes. runs/pifo_top_placed.png shows
the cells after placement, runs/pifo_partition_final.png the partition.*

![pifo_top clock nets](runs/pifo_top_clock_nets.png)

*The top's clock nets on the layout of release 1.0: the trunk and its tap
chains in red, each region's tree in blue, axi_clk in green, each net drawn
from its driver to every load. runs/pifo_top_clock_tree_trial.png shows the
spine and balanced tree of runs/top_clock_spine.rst at global route, and
runs/pifo_top_clock_columns.png the column trees of runs/top_clock_columns.rst.*

## Status

make signoff at a17457b, from a clean clone whose build folder began empty,
gave SIGNOFF PASS at both levels, and every own check passed: flat timing,
scan shift, four-state reset, clock and design metrics, power, gated share,
IR drop with its power cross-check, and the counter bench
(runs/make_signoff_a17457b.rst). The clone lay where the command finds no
lock, so the lock item of that run was not applicable. `signoff run --only
lock` on the same signoff/ folder passed at both levels, but no whole
sign-off run of this build has compared the lock, and no release has been
made from it (make views and make views-check were not run). The rows of the
project's own scripts in signoff/pending still stand. The top's clock tree
still misses the goals set for it: 663.1 ps of insertion to the latest
register against about 600, 108.5 ps of register skew at SS (96.3 ps at FF)
against 60, and 4,835 hold buffers against about 1,500, and the block has
131,736 placed cells against about 109,000.

The figures below come from `make signoff` on commit `701608f` in a clone
whose build folder began empty, run end to end, followed by make
hold-classes and the commands of make route-recheck on its build
(runs/make_signoff_701608f.rst, runs/make_signoff_summary_701608f.txt).
That commit lays out the RTL frozen at ae3c7d7 with port registers found
without the test inputs and a clock stage that estimates clock wires at
their extracted resistance and capacitance (runs/top_clock_estimate.rst).
Later commits remove a row of signoff/pending (d5f8835), add the counter
checks (3cdbf1f: new files and make targets) and move the counter bench from
make ci to make signoff (a17457b); none changes the RTL, the constraints, the
flow scripts or the sign-off configuration. make views and
make views-check were not run on this build; the view figures in the table
are of 9f59067. The counter row comes from make counters and make
increment-proof at 3cdbf1f (runs/counter_carry.rst). make signoff at a17457b
repeated every figure that the sign-off logs print, and its verdicts are
those of the status above.

| release | commit | pifo_partition | pifo_top | record |
|---|---|---|---|---|
| 1.0 | `5a84482` | SIGNOFF PASS | SIGNOFF OPEN (slack, clocks) | runs/release_1_0.rst |

The RTL is frozen at commit `ae3c7d7`, laid out anew after the first freeze
at `a4293c1`, whose outline of 880.20 x 176.04 um (154,950 um2) it keeps.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between accepted operations per port | 3 | 3 | signoff bench, test=workload |
| dequeue latency, request to pointer | at most 6 cycles | 3 | signoff bench, every run |
| bench runs passing on RTL | 12 of 12 | 12 of 12 (15 tests, three of them chained after another run) | signoff bench |
| gate-level bench on the final netlists | every run | pass (24 of 24 items at the top, 4 of 4 in the partition) | signoff gatesim |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% at both levels (28 of 30, 19 of 20) | signoff mutants |
| counters past bit 23, at the top's ports | count to 2^32 and wrap (Ovenbird-PIFO Interface, Port registers) | INSERTED and DEQUEUED read 0x01001000 at every port after 2^24 + 4,096 transfers each way; the incrementer proved equal to value + 1 for every 32-bit value (runs/counter_carry.rst) | make counters, make increment-proof |
| RTL line / branch coverage | 90% / 90% | 100% / 100% (partition), 100% / 99.75% (top), with written exclusions | signoff coverage |
| placed cells, whole block (taps and fill aside) | about 109,000 | **131,736** (4 x 27,008 + 23,704), 4,835 of them hold buffers at the top; no cell drives no load | make design-metrics, make hold-classes |
| partition cells after synthesis | nearest 23,000 (40 to 64 sublists) | 26,926 with 40 sublists, the lowest allowed (Sizing in the specification) | signoff size |
| partition setup / hold, every mode | closed | setup +13.0 ps (SS), hold +10.0 ps (FF), shift setup +1.50 ns (SS) | signoff slack |
| top setup / hold, every mode, SS, TT and FF | closed | setup +35.2 ps (SS, func); hold +8.5 ps at SS, +19.8 ps at TT, +10.8 ps at FF; shift setup +1.286 ns at SS (scan_en) | signoff slack |
| flat timing, both levels, every mode, SS and FF | closed | setup +35.2 ps (SS, func), +1,132.4 ps (SS, shift), hold +5.0 ps (SS) and +10.1 ps (FF) | make flat-timing |
| slew, capacitance, fanout | within Liberty and SDC limits, fanout at most 32 | none over at either level (top: 295.9 ps of slew at worst, at SS) | signoff electrical |
| clock slew at TT, port-register skew | 60 ps; 56 ps from the mean | partition within both; top: 0 of 257 port registers over, 43.4 ps at worst (SS), 35.2 ps (TT), 40.6 ps (FF) | signoff clocks |
| top clock tree (goals of the closure work) | about 600 ps insertion, 60 ps skew, about 1,500 hold buffers | **663.1 ps** latest, **108.5 ps** skew at SS (**96.3 ps** at FF), **4,835** hold buffers | make clock-metrics, make hold-classes |
| partition utilization at placement start | 54% | 54.8% | flow floorplan |
| flops behind clock gates | at least 92% | 98.6% of the block, 16,053 of 16,276 | make gated-share-final |
| SLVT share of cells | at most 28% | 0% (none of 131,736 cells) | make design-metrics |
| idle / one-port standard-cell power against full load | 15% / 40% | 11.7% / 33.6% (3.39, 9.67 and 28.82 mW of standard cells) | make power |
| SRAM enables, idle / one port | none / that port's only | none at idle; with port 0 active, only its flow table and two sublist macros | make power |
| static IR drop at 1.25 x full load, top / partition | 2.0% / 0.4% | 1.63% (VSS) and 1.56% (VDD) from the 70 bumps / 0.270% (VDD); the drop run's top cell power agrees with the power check within 0.1% | signoff ir, make ir |
| scan chains shift, SRAMs held off in shift | every chain | 76 chains (80 to 327 flops), 16 per partition (197 to 201), no SRAM enable while shifting | make scan-shift |
| no unknown control output after reset (four-state) | none | none in 2,423 cycles | make four-state |
| DRC / LVS | no class beyond a stock block's | pass at both levels; router recheck: no marker kept (334 tile markers in the partition, 225 at the top) | signoff drc, lvs; make route-recheck |
| top timing model against flat timing, port 0 | within 5 ps | 2.50 ps at worst (in_ready[0] clock to output, SS); every SDC view of both levels read back within 0.5 ps of the flow's port slacks (36 views) | make views-check, on the build of 9f59067 |

## Open items

Each item stands in signoff/pending under the key below, with its figures and
cause.

| key | open item |
|---|---|
| merges | sparse neighbouring sublists are never merged, against the requirements' Function section (doc/design_review.rst, open deviations) |
| capacity_per_sublist | a port guarantees 8 descriptors per sublist (320 a port), not 16 |
| partition_group_gating | 82.3% of a partition's flops sit behind a register-group gate, the rest behind the root gate only |
| placed_cells | 131,736 placed cells against about 109,000, at the lowest allowed sublist count |
| top_clock | the top's clock tree misses its insertion, skew and hold-buffer goals (Status above) |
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
| `make ci` | the checks of every landing, about 12 minutes: the incrementer proof, sign-off of design, bench, coverage and mutants, the partition unit bench, the partition flow through global placement with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early` on both levels |
| `make sim` | every bench run on the RTL (Verilator) |
| `make unit` | the partition unit bench with its directed scenarios |
| `make counters` | the counter bench: 2^24 + 4,096 descriptors and dequeue requests at every port of pifo_top, then INSERTED, DEQUEUED, OCCUPANCY and the ECC counters read over AXI (about 50 million cycles, 25 minutes on one core); make signoff runs it, make ci does not |
| `make increment-proof` | a SAT proof with Yosys that the counters' incrementer (wide_increment) gives value + 1 modulo 2^32 for every value |
| `make place-partition place-top` | synthesis to placement of each level, with reports and pictures in build/flow/ |
| `make gds-partition gds-top` | each level through clock tree, routing, an ECO round on the routed database, timed on its own extraction (in the partition, buffers and resizing for slew, setup and hold; at the top, swaps that keep the routing: VT flavours, HB2xp67 for BUFx2 on hold misses, wider buffers for slew, then the partition's buffer ECO, after which every net is routed again, runs/top_buffer_eco.rst; `TOP_ECO=swaps` stops after the swaps, as release 1.0 did), fill, extraction and GDS; the partition's views for the top; the top's bump list, checked against its straps and the sign-off feed points; with `TOP_CLOCK=tree` the top's clock is a spine and balanced tree in place of the trunk (runs/top_clock_spine.rst), and with `TOP_CLOCK=columns` the same with column trees of the flow's own below the taps (runs/top_clock_columns.rst) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the counter bench beside the partition's flow, and the checks below (hours) |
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
| tb/ | top-level bench and reference model, partition unit bench, counter bench, simulation models of the fakeram macros and the clock-gate cell |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts, constraints by mode |
| checks/ | the project's own checks beside `signoff` |
| signoff/ | sign-off configuration per level with the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
