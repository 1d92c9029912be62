# srio_exerciser

`srio_exerciser` is a 4x Serial RapidIO link exerciser core in IHP SG13G2. It emulates the logical, transport and
physical layers of a RapidIO 2.x LP-Serial port (2.5 Gbaud per lane, 8b/10b, 24-bit control symbols) against a device
under test. A script engine builds requests with PRBS-31 payloads, the link layer keeps up to 31 unacknowledged
packets for replay in five SRAMs, and a checker compares every response and payload that comes back. It is one flat
block with eight 256x64 SRAMs, four asynchronous clocks (clk_core 133 MHz, clk_link 125 MHz, clk_ring 25 MHz,
scan_clk), two on-chip clock controllers and three modes (func, shift, capture).

The design is **signed off at the specification's outline**. Flow variant `r3_eco` is the routed repair of `r3` on a
die of 2,113.92 x 1,920.24 um (4.059 mm2, 53.00% utilization at the floorplan), built at 8 threads (`make final`,
then `make eco`) from the flow inputs of commit 19b1e84. `signoff run --record` on it ended in **SIGNOFF PASS** at
commit 1cc2bb2, which adds to 19b1e84 only the views and the record that the run read and wrote. Thirty checks
passed, and four (frozen, levels, faults and record) had nothing to judge. Every project check passes on r3_eco
(*Layout at the outline with the channel-entry clock trunk*).

`make signoff` with no arguments first looks for every tool that it will call, then rebuilds r3 and its repair,
because the variant and the thread count are the defaults. It then writes the hand-off views and runs side by side
sign-off with the release criteria (`signoff run --release`), the chip-level trial of the views with its self-test,
and the project's own checks.

`make handoff` writes the hand-off views of r3_eco: the GDS, the abstract LEF, the netlists, the SPEF, late and
early timing models at three corners, the constraints of each mode and the scan chain description. It also times
every port group on the models against flat timing at slow, typical and fast. The abstract and the models are
committed in `views/` as generated files, and sign-off's `rebuilt` check compares them with the ones just built. The
integration notes (*SRIO link exerciser: integration notes*) describe the views for chip integration.

![Routed layout of the full design](runs/routed_layout.png)

*Routed layout (flow variant `r3_eco`): the SRAM column on the east edge under the keep-out, with its channels and
their read registers, the capture store on the north edge west of the keep-out, the PHY pins along the south
edge.*

## Releases

Releases are named by their commit on main.

### Release 1.1

Release 1.1 is the same layout, r3_eco, with hand-off views that a chip integration can use as delivered, built by
`make signoff` from commit 0aa5438. Against release 1.0 only the abstract and the timing models differ, and no input
of the layout changed (RTL, constraints, flow scripts and settings, the routed repair):

- The abstract marks clk_core, clk_link, clk_ring and scan_clk USE CLOCK, and gives the outline as OVERLAP shapes of
  the die less the 400 x 400 um keep-out square, with no obstruction, pin or supply shape in the square. Every pin
  shape is cut out of its layer's obstruction with the layer's minimum spacing, so a chip router reaches each of
  the 355 signal pins from beyond the die edge and along the pin. VDD and VSS carry their 33 TopMetal2 shapes each
  (31 straps and two ring sides), all reachable from the die edge.
- The six timing models give VDD and VSS as supply pins with a voltage map at each corner's voltage, related_power_pin
  and related_ground_pin on every signal pin, and the abstract's footprint (3,899,233.74 um2) as area. Every timing
  value is unchanged.
- `make handoff` fails on a signal pin away from the edge, on another net's shape inside a pin's opening, on any
  block shape in the keep-out and on supply pins off TopMetal2 (`make handoff-abstract-selftest` plants each fault).
  `make handoff-check` compares the typical corner too (42 items).
- `make chip-trial` now places a PLL stand-in in the keep-out square, joins a chip power grid to every VDD and VSS
  shape, and runs the router's antenna check. Its self-test also fails release 1.0's views on each of their gaps.
  `make signoff` runs both.

The release run was `make signoff` from a clean checkout of 0aa5438 with an empty build folder on 2026-12-27. It
took 4 hours 27 minutes at 8 threads (17:17 to 21:44 UTC), no target failed, and it gave these results (*Release
sign-off and clean rebuilds*):

- SIGNOFF PASS with the release criteria, 31 checks passed, `rebuilt` 7 of 7 (the committed views equal to those
  built), `record` 18 of 18 with every figure of runs/signoff.csv measured again at the same value.
- `make handoff-check` 42 of 42, `make chip-trial` 24 of 24 and its self-test 10 of 10, and every project check
  passing with the same 67 figures as release 1.0's run.
- 6_final.odb, 6_final.v and 1_2_yosys.v of r3 and r3_eco, the hand-off netlists, constraints and scan chains have
  the same MD5 sums as release 1.0's clean build. The GDS files differ only in their header dates and the SPEF
  files only in their `*DATE` line.

The commits after 0aa5438 change documents, records, the CI script, the chip trial (fill cells in its margins for
the kit's DRC), the abstract self-test and the default of `PYTHON_EXE`. None of them changes an input of the layout,
its views or its sign-off.

### Release 1.0

Release 1.0 is the layout r3_eco and its hand-off views, built from commit 3f3aa53 and recorded at commit 67262f3.
An earlier README named it by a tag, which the repository does not hold. The release run was `make signoff` from a
clean checkout of 3f3aa53 with an empty build folder on 2026-12-27. It took 5 hours 26 minutes at 8 threads, ended
with exit status 0 and gave these results (*Release sign-off and clean rebuilds*):

- SIGNOFF PASS with the release criteria, 31 checks passed. The record check passed 18 of 18 items, with every
  figure of runs/signoff.csv measured again at the same value.
- `make handoff-check` passed 28 of 28 items, and every project check passed with the same 67 figures as the build
  that the recorded run read.
- 6_final.odb, 6_final.v and 1_2_yosys.v of r3 and r3_eco, and the hand-off netlists, abstract, constraints and
  timing models, have the same MD5 sums as that build's. The GDS files differ only in their header dates and the
  SPEF files only in their `*DATE` line.

## Targets

Sign-off figures come from `signoff run --record` on r3_eco (runs/signoff.csv). The others come from the project's
own checks on r3_eco at commit 19b1e84 with the same views (*Layout at the outline with the channel-entry clock
trunk*). The release runs of 3f3aa53 and 0aa5438 gave the same figures.

| target | specification | measured | run |
|---|---|---|---|
| outline | die at most 4.06e6 um2, 53% at the floorplan | 4,059,234 um2 and 53.00%, held within 0.02 points | sign-off `die_area_um2`, `make own-utilization` |
| clk_core and clk_link setup, func and capture, slow corner | slack >= 0 at 7.518 and 8.0 ns | +0.091 ns (RS3 read data to a bank register) | sign-off `slack` |
| hold, every mode and corner | >= 0 | +0.017 ns at fast (a script store data input), +0.074 ns at slow | sign-off `slack` |
| shift mode timing | slack >= 0 | setup +2.534 ns, output hold +0.101 ns at fast | sign-off `slack` |
| skew per fast domain | <= 0.6 ns | clk_core 0.314 ns, clk_link 0.270 ns at slow | `make own-clock-tree` |
| insertion delay, controller included | <= 2.7 ns | clk_core 2.466 ns, clk_link 2.138 ns at slow | `make own-clock-tree` |
| clock-pin slew, typical corner | <= 150 ps | 80.7 ps, none over | sign-off `clocks` |
| port skew | within 500 ps of the mean (1.2 ns for scan_clk and clk_ring) | 0.119 ns worst in func (clk_link, slow), scan_clk in shift 1.160 ns | sign-off `clocks` |
| PHY ports against clk_link at its pin | slack >= 0 | receive hold +0.179 ns (slow), transmit setup +1.566 ns (slow) | `make own-phy-timing` |
| electrical rules | none over | none over, worst slew 0.575 ns at slow (limit 0.595 ns), worst capacitance 294.7 fF (limit 300), fanout within 8 | sign-off `electrical` |
| antenna | ratio <= 200 | no net over, and no gate over without diode credit for diodes under 0.16 um2 | sign-off `antenna`, `make own-antenna-strict` |
| transmit and receive throughput | >= 7.9 Gb/s each way | 7.995 and 7.995 Gb/s | bench `test=workload`, sign-off `bench` |
| recovery response | <= 10 link cycles | 10 | bench `test=recovery` |
| gate simulation | every run on the synthesized and final netlists | 18 of 18 runs pass (one weak check, see Open) | sign-off `gatesim` |
| equivalence | final netlist equal to the synthesized one | proved with scan_en at 0 for 165 outputs (the 8 scan_out pins left out), 11,490 register next states, every clock and reset, 2,256 macro inputs | sign-off `equiv` |
| controller pulses | two full-rate pulses per capture request, none under half a period | 47,829 checks passed | `make occ-sim` |
| known control outputs after reset | no unknown | 33,193 checks passed on the routed netlist | `make xprop-sim` |
| static IR drop | <= 3% per rail | 0.111% (VDD), 0.100% (VSS) with ideal supplies | sign-off `ir` |
| power | reported | 157.2 mW on test=workload at typical | sign-off `power` |
| standard cells | 64,000 (sign-off allows 1.5 times it) | 56,530 logic cells without buffers and ties, 11,488 registers, 120,769 cells with synthesis buffers | sign-off `size` |
| global route | no overflow | 0 | flow `5_1_grt`, r3 |
| detailed route | no violation | 0 (90 min at 8 threads), and 0 after the repair's reroutes | flow `5_2_route` of r3, `5_4_eco` of r3_eco |
| DRC, the kit's main rules (extra rules left out at over 10,000 cells) | no violation | none, and none in the router's check of the database; density not checked, since the GDS has no fill | sign-off `drc`, `routing` |
| LVS | every pin on its net | passed, 471,973 instances, 81,858 nets and 357 ports compared | sign-off `lvs` |
| coverage | 90% of lines and branches | 96.9% of lines, 95.2% of branches | sign-off `coverage` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 29 of 30 and 19 of 20 caught, one more mutant proved equivalent and replaced | sign-off `mutants` |
| timing models against flat timing | no port group optimistic | 36 timed items of 42 within 0.01 ps at slow, typical and fast; scan_en and test_mode are constant in func and compare nothing | `make handoff-check` |
| scan shift through every chain | all chains flush | 8 of 8 chains, 11,472 flops, no flop error | `make own-scan-sim` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations | `make own-tm2-spacing` |

## Status

Closed:
- Release 1.1 and release 1.0. `make signoff` from a clean checkout of 0aa5438, and before it of 3f3aa53, signed
  off the layout that this table reports and rebuilt its views unchanged (*Release sign-off and clean rebuilds*).
- The gaps that the chip-level trial found in release 1.0's views: the clock pins are USE CLOCK, the outline is
  given as OVERLAP shapes less the keep-out square, every pin shape is free of obstruction and reachable from the
  die edge, and the models give VDD and VSS as supply pins with a voltage map and as every signal pin's related
  supplies, with the footprint as area. These views are release 1.1.
- Outline and its sign-off. The die is derived from the frozen netlist's floorplan cells at 53% (*SRIO link
  exerciser: plan*, Outline), and r3_eco at that outline is signed off in every mode and corner with every project
  check passing. The first layout at the outline (r1_eco) failed on hold and slew, and the first repair of r3 on
  the router's patches and one unbuffered scan input. Their causes were fixed in the repair script (*Layout at the
  specification's outline*, *Layout at the outline with the channel-entry clock trunk*).
- Clock trees. A trunk with one entry per SRAM channel gives clk_core 0.314 ns and clk_link 0.270 ns of skew (0.510
  and 0.437 ns on r1_eco), 286 and 330 ps inside the limit (*Clock trunk branch points*).
- Hand-off views with timing models that carry the 5% derates in their arcs, a late and an early view per corner.
  `make handoff-check` finds no port group where a model is optimistic against flat timing at slow, typical and
  fast (42 items), and `make handoff-check-selftest` on r3_eco shows the models of the earlier hand-off failing it
  at all three (*Layout at the
  outline with the channel-entry clock trunk*). The abstract gives gate, diffusion, partial metal and via cut areas
  on every signal pin.
- Four-state simulation on the routed netlist, with reset values during each reset, overlapping resets in seven
  orders, a register ring access after every release, and link, core and ring resets in looped-back traffic.
  `make xprop-sim-selftest`, run on fp16_eco, sees four planted faults fail.
- Chip-level trial of the views (`make chip-trial`). The committed abstract and models were placed, routed and
  timed in a chip top in OpenROAD and OpenSTA, with a PLL stand-in in the keep-out square, a chip power grid joined
  to every VDD and VSS shape, and the router's antenna check on the abstract's areas. On the views of 0aa5438, 24
  checks passed. With the chip registers clocked at the block pin's arrival plus the mean arrival of the
  integration notes, every port group has positive setup and hold slack, the worst +0.093 ns hold at fast. `make
  chip-trial-selftest` sees ten bad inputs fail, among them release 1.0's abstract and models on each of their gaps
  (*Chip-level trial of the hand-off views*).
- The kit's DRC on the trial top with the block's GDS merged in (`make chip-trial-drc`, main rules, 51 minutes).
  Nothing fires at the outline, the pin openings, the supply joins or in the keep-out square, after fill cells were
  added to the trial's margins (*Kit DRC of the chip-level trial*). The one rule that still fires is listed under
  Open.
- Specification (*SRIO link exerciser: external interface*), plan (*SRIO link exerciser: plan*), design review
  (*SRIO link exerciser: design review*) and the Murphi models of the link protocol (`make model`, both pass).
- Every unit of the plan in RTL at full size, with unit benches. The top-level testbench and reference model have
  nine runs, all passing on the RTL and on the synthesized and final netlists. The RTL was frozen at commit 37fe9fe.

Open:
- The kit's DRC reports 8,192 metal1_pin_Offgrid markers in the trial top, all at Metal1 pin shapes of the kit's
  own SRAM layout (667 of its 19,361 pin shapes are off the 5 nm grid, in each of the eight copies), so `make
  chip-trial-drc` exits non-zero. Sign-off's DRC takes the kit's macros as black boxes, so it does not report
  them on the block. The run left out density, the
  extra rules and the antenna rules, and no LVS was run at chip level.
- In the chip-level trial OpenROAD's router ends every chip wire on the outline, touching its pin's outer edge
  without overlapping it (355 pins abutted, none landed on). The PLL stand-in has no pins or layout, the chip grid
  is drawn as special wires rather than by a grid generator, and the chip's own cells have no rails on it. The
  integration notes' rule that a chip TopMetal2 line laid on a block strap be no wider than the strap is held by no
  check.
- Two error lines of the hand-off script's abstract checks have not been seen to fail (a shape of the written
  abstract in the keep-out, an obstruction over a pin), because no database reaches them past the earlier checks.
  `make handoff-abstract-selftest` (11 cases, among them a via and a cell in a pin opening, each run under a
  time-out) picks its pins and nets from r3_eco, and its expected lines give the coordinates of that layout.
- The repair's slew step only resizes drivers. On r1's database it left an SRAM input at 0.86 ns behind a 490 um
  wire, which needs a repeater (r3 has no such pin). Its hold rounds time the rerouted layout on the flow's
  extraction rules, not sign-off's. Its count of removed wires reads 0 on r3, because OpenROAD has already taken
  the wires off the changed nets by then (a probe in *Layout at the outline with the channel-entry clock trunk*),
  so that log line does not show what is routed again.
- The models are exact at the specification's input driver and 20 fF output load only. test_mode and scan_en are
  held by case analysis and not timed on the models, and the resets have no hold arc.
- Four-state simulation starts traffic only after a scan load. Bit 0 of the core-to-link FIFO's read pointer has no
  reset and is cleared through a gate that is unknown in four-state logic, so it stays unknown after a power-up
  reset alone. Resets in traffic fall at one fixed offset each, and none falls during overlapping resets.
- Two mutants survive sign-off's draw (*Mutants that survive sign-off's draw*). With the ring's far-reset
  synchronizer first stage left without reset, the resend to the core comes one clk_ring cycle earlier, which the
  specification's upper bounds allow, so the top-level bench cannot tell it apart. A unit test of the synchronizer
  (`make test-infra`) catches that mutation, and `make test-infra-selftest` shows it failing, but sign-off draws
  against the top-level bench only. u_link_tx.status_due without reset takes a zero at the first clock edge of
  every reset, so it behaves as the flop with reset while the clock runs.
- The resets run's scan_clk check only asks that host_in_ready and phy_tx_data leave their reset values together.
  On the RTL neither leaves it in 2,048 pulses, and on the final netlist both leave it after 55 to 57 pulses
  (recorded sign-off run), so the check does not reach the ends of the chains. Every chain of every domain is
  shifted end to end by the scan shift simulation. The capture run's drain check holds a rate that the
  specification does not state.
- `make bench-depth8` builds the same design as `make bench`, since the core-to-link FIFO depth of 8 became the
  default.

Narrow margins that pass:
- hold +17 ps at fast,
- one SRAM data input slew 20 ps under its limit,
- scan_clk port skew in shift 40 ps under its limit,
- PHY receive hold at the clk_link pin +0.179 ns.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform (`FLOW_HOME`) and the kit (`PDK_ROOT`), OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Magic, a C compiler,
Python 3.11 or later, and for `make model` the Debian package `rumur`. `make signoff` first looks for every program
that it will call (`make signoff-tools`) and stops within a second, naming each one that is missing. `make
signoff-tools-selftest`, which CI runs, shows that check failing on a search path without rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the document check, sign-off of the sources, bench, coverage and mutants, the flow through placement with its checks, the early sign-off run, and the floorplan check with its self-test |
| `make signoff` | the tool check, the full flow to GDS of the released variant r3 at 8 threads, the routed repair and the hand-off views with their model check, then side by side `signoff run --release` on the repaired variant, the chip-level trial with its self-test, and the project's own checks |
| `make bench`, `make bench RUN=workload` | the top-level testbench |
| `make model` | the Murphi models (outside CI) |
| `make test-infra`, `make test-infra-selftest` | the unit tests of the synchronizer, the FIFO and the register ring, and the synchronizer without its stage 1 reset |
| `make occ-sim`, `make xprop-sim`, `make xprop-sim-selftest` | the controller simulation, the four-state reset simulation and its planted faults |
| `make synth floorplan place cts grt route final` | the flow stages, each restartable (`FLOW_VARIANT`, `NUM_CORES`) |
| `make eco` | the routed repair of `FLOW_VARIANT`'s final database, into the variant `FLOW_VARIANT_eco`, on sign-off's extraction of it |
| `make handoff FLOW_VARIANT=r3_eco`, `make handoff-views` | the hand-off views in build/handoff with `make handoff-check`, and the copy of the abstract and timing models in views/ |
| `make handoff-check-selftest`, `make handoff-abstract-selftest` | the models without on-chip variation failing the model check, and faults planted in copies of r3_eco's database failing the abstract checks (11 cases, about 6 minutes) |
| `make channel-nets`, `make clock-tree-grt` | the nets at the SRAM channel entries of a placement, and the clock trees at global route on the flow's estimate |
| `make own-checks` | skew, insertion, PHY pin timing, TopMetal2 spacing, antennas without diode credit, utilization and the scan shift simulation |
| `make chip-trial`, `make chip-trial-selftest` | the committed abstract and models placed with a PLL stand-in, joined to a chip power grid, routed, antenna-checked and timed in a chip top, and its bad inputs, release 1.0's views among them (after `make handoff`) |
| `make chip-trial-drc` | the kit's DRC on the routed trial top with the block's GDS merged in (after `make chip-trial`, about 50 minutes) |
| `make signoff-tools`, `make signoff-tools-selftest` | the tool check that `make signoff` runs first, and the same check on a search path without rumur |
| `make picture` | the routed layout picture in runs/ |

Results go to `build/`, which the flow creates. `runs/` holds the run table and the records of runs that decided
something.
