# srio_exerciser

`srio_exerciser` is a 4x Serial RapidIO link exerciser core in IHP SG13G2. It emulates the logical, transport and
physical layers of a RapidIO 2.x LP-Serial port (2.5 Gbaud per lane, 8b/10b, 24-bit control symbols) against a device
under test. A script engine builds requests with PRBS-31 payloads, the link layer keeps up to 31 unacknowledged
packets for replay in five SRAMs, and a checker compares every response and payload that comes back. It is one flat
block with eight 256x64 SRAMs, four asynchronous clocks (clk_core 133 MHz, clk_link 125 MHz, clk_ring 25 MHz,
scan_clk), two on-chip clock controllers and three modes (func, shift, capture).

Release 1.3 is the current release. It repairs the three faults of release 1.2: a script restarted by a core
reset, or programmed by ring frames back to back, could start with the wrong SCRIPT_START and DEVICE_ID; a TID taken
while TIMEOUT was 0 timed out at once when TIMEOUT became non-zero; and one scan flop of release 1.2's ECO was in no
chain (cases R31 to R35 of *SRIO link exerciser: design review*). The RTL carries the first two repairs and release
1.2's asynchronous clear of the FIFO read positions. The layout is a new flow run, variant `r4` on release 1.2's die
(2,113.92 x 1,920.24 um, 4.059 mm2, 53.01% at the floorplan), and its routed repair `r4_eco` is the layout to hand
off. `signoff run --record` on r4_eco gives **SIGNOFF PASS** (30 checks passed) with the inputs of commit b5444e2,
and every project check passes on it. The figures below are from those runs and from the chip-level trial at commit
c88573e unless a line names another. Release 1.3 is **signed off**: its release run, `make signoff` from a clean
checkout of 499726c with an empty build folder on a machine without rumur, ended in SIGNOFF PASS with the release
criteria (section Releases).

`make signoff` with no arguments first installs the Debian packages rumur, bc, patch and time where they are missing,
then looks for every tool that it will call, then builds r4 at 8 threads and its
routed repair r4_eco, writes the hand-off views and runs side by side sign-off with the release criteria, the
chip-level trial of the views with its self-test, the project's own checks and simulations. Release 1.2's
functional ECO no longer runs in the build: its scripts, patch, checks and sign-off configuration are kept under
`eco/release_1.2/` and run at commit 37fe38c from their places then.

`make handoff FLOW_VARIANT=r4_eco` writes the hand-off views: the GDS, the abstract LEF, the netlists, the SPEF, late
and early timing models at three corners, the constraints of each mode and the scan chain description, which it
writes from the chains traced in the handed-off database. It also times every port group on the models against
flat timing at slow, typical and fast. The abstract and the models are committed in `views/` as generated files
(release 1.3's), and sign-off's `rebuilt` check compares them with the ones just
built. The integration notes (*SRIO link exerciser: integration notes*) describe the views for chip integration.

![Routed layout of the full design](runs/routed_layout.png)

*Routed layout (flow variant `r4_eco`, release 1.3, `make picture FLOW_VARIANT=r4_eco`): the SRAM column on the
east edge under the keep-out, with its channels and their read registers, the capture store on the north edge west
of the keep-out, the PHY pins along the south edge.*

## Releases

Releases are named by their commit on main.

### Release 1.3

Release 1.3 repairs two faults of the function and carries release 1.2's FIFO change in the RTL, and its layout is
built again by the flow rather than by an ECO, because the TID table's fix touches an enable in each of its 32
entries and the ring fix adds a register set to each sender:

- The ring holds a written run word (CONTROL) back behind the core words, as section "Register map" of *SRIO link
  exerciser: external interface* states, so a restarted or newly programmed run starts with its own SCRIPT_START
  and DEVICE_ID. After the ring's own reset the default CONTROL 0 goes first and stops a running script before the
  other defaults arrive.
- A change of TIMEOUT restarts the period of every busy and held TID (section "TIDs"), so a TID taken under
  TIMEOUT 0 no longer times out when TIMEOUT becomes non-zero.
- Every scan flop is stitched by the flow, the hand-off's chain description is written from the chains traced in
  the handed-off database, and `make check-chains` holds that database to the description. On release 1.2's routed
  database it fails: `u_c2l_fifo.rd_position[3]` is in no chain, its SCD tied to its own Q (11,472 of 11,473).

The top-level testbench has three new runs, config_after_reset, config_order and timeout_restart. Each fails on
release 1.2's RTL and passes on this one, and the bench passes 12 of 12 runs. Sign-off of the sources (`signoff run
--only lock,design,bench,coverage,mutants`) passes with 18 of 18 bench items, 97.39% of lines, 95.81% of branches
and 29 of 30 and 19 of 20 mutants caught (*Configuration order and the response time-out after TIMEOUT 0*). The
layout r4 and its repair r4_eco are built (*Layout of release 1.3*), and views/ holds their abstract and models. A
first sign-off of r4_eco at bbd9a9b failed antenna at one gate, a delay cell that the repair had put at an SRAM input
(ratio 200.47 against 200), and `make own-antenna-strict` counted 40 items at four gates. The router's checker leaves
out the pins' Metal1, which the kit's deck counts, so the repair now treats a gate from 95% of the ratio limit on.
Run again, it resized 6 gates and put a buffer ahead of 8 that have no larger drive: the pin delay cells of
host_in_data[47], [57], [61] and [63], a delay cell at an SRAM data input and three o21ai inputs (commit b5444e2). On the new r4_eco:

- `signoff run signoff/srio_exerciser.toml -j 8 --record` gave SIGNOFF PASS, 30 checks passed (not applicable:
  frozen, levels, faults, record), among them antenna, slack 57 of 57, gatesim 24 of 24 (all twelve runs on the
  synthesized and final netlists) and `rebuilt` 7 of 7. It wrote runs/signoff.csv.
- `make own-antenna-strict` reports 0 items, `make handoff-check` 42 of 42, and `make check-chains` finds 11,491
  flops in 8 chains, every scan register once. The scan shift simulation flushes all eight chains (1,410, 1,410,
  1,410, 1,410, 1,822, 1,822, 1,821 and 386 flops) with no flop error.
- Every own check and simulation passes, and `make chip-trial` passes 24 of 24 on release 1.3's views with sign-off's
  mean clock arrivals of r4_eco, and its self-test 10 of 10.

The release run was `make signoff` from a clean checkout of 499726c with an empty build folder on 2026-12-30, on a
machine without rumur. It installed rumur with apt-get, found every tool, and took 3 hours 24 minutes at 8 threads
(00:44 to 04:09 UTC, with CI's 4 threads beside it for the first 70 minutes). No target failed, and it gave SIGNOFF
PASS with the release criteria (31 checks passed, `rebuilt` 7 of 7 with the committed views equal to those built,
`record` 18 of 18), handoff-check 42 of 42, the chain check clean, the chip-level trial 24 of 24 and its self-test
10 of 10, the strict antenna check at 0 items, both protocol models passing and every other project check and
simulation passing. r4 and r4_eco have the same MD5 sums as the release run of b738d9e (*Release sign-off and clean
rebuilds*). The commits after 499726c change records and documents only. The release runs of b738d9e and ab55ecd
had passed the same way.

### Release 1.2

Release 1.2 is a functional ECO of release 1.1. In release 1.1 the FIFOs' read positions have no reset of their
own and are cleared at an edge of their own clock through gates that cannot resolve an unknown bit in four-state
simulation. After a power-up reset alone, a gate-level simulation of the routed netlist therefore made host_in_ready
unknown 286 ns after CONTROL was written, then phy_tx_data, ring_out_data and host_out_valid. A chip was not
affected, but a chip integration's gate-level simulation from reset would have had to force nets inside the
block. The change, its checks and its figures:

- eco/reset_pointers.patch clears each FIFO's read position asynchronously from the read side's own reset. The
  write position keeps its synchronous clear, because it addresses the memory: an asynchronous clear of it, in a
  first form of the change, could move the write address under a push in flight and overwrite a word that the far
  side then reads (case R20 of *SRIO link exerciser: design review*).
- The ECO moves 8 flip-flop reset pins from tie cells to core_rst_n and link_rst_n, adds the flop that synthesis had
  merged with the read Gray pointer's top bit, and adds two reset buffers. It removes the 8 tie cells, moves no
  cell, resizes none, and reroutes 21 nets (sign-off's frozen figures, against goals of 3, 8, 0 and 60 set before the run). Pins, outline and supplies are
  unchanged, and the abstract is byte-equal to release 1.1's.
- `make xprop-powerup` passes on the routed netlist (9,676 checks), and `make xprop-powerup-release11` saw the same
  run fail on release 1.1's netlist (5,759 failures, the first at host_in_ready).
- Setup (+0.091 ns at slow), hold (+0.017 ns at fast, +0.074 ns at slow), skew, insertion, IR drop and every
  figure of the own checks are those of release 1.1, power is 157.24 mW against 157.23, and the new reset pins
  have +2.675 ns of recovery and +1.122 ns of removal slack at worst (`make own-reset-arcs`). The six timing
  models differ from release 1.1's by at most 5.7 ps, at host_in_data[3]. handoff-check passed 42 of 42, the
  chip-level trial 24 of 24 and its self-test 10 of 10 on the new views.

The change was worked through the cases of a review from the specification, the plan and the patch alone (R20 to
R30). `make eco-reset-race` swept one-side resets around pushing and popping edges with 0.3 ns of reset skew in an
RTL model and `make eco-reset-fanin` checked the netlist, both seen to fail on the first form
(*Reset race of the FIFO positions (release 1.2)*). The unit benches, the top-level bench, coverage and mutants
passed on the patched sources (*Release 1.2 sources: unit benches and sign-off of the function*). The targets named
in this section run at commit 37fe38c. The sweep, the fan-in check and the FIFO's power-up bench now run on rtl/
as `make fifo-reset-race`, `make fifo-reset-fanin` and `make fifo-powerup`.

The release run was `make signoff` from a clean checkout of 37fe38c with an empty build folder on 2026-12-28. It
took 2 hours 38 minutes at 8 threads (18:38 to 21:16 UTC), no target failed, and it gave SIGNOFF PASS with the
release criteria (32 checks passed, `rebuilt` 7 of 7 with the committed views equal to those built, `record` 18 of
18, frozen and goals met), handoff-check 42 of 42, the chip-level trial 24 of 24 and its self-test 10 of 10, and
every project check passing with release 1.2's figures. r3 and r3_eco were rebuilt with release 1.1's MD5 sums.
The main build of release 1.2 was lost with a replaced machine, so r3_reset's database was compared only through
the committed views (*Release sign-off and clean rebuilds*).

Release 1.2 has the three faults that release 1.3 repairs (section above), and the integration notes list them.
`make check-chains` on the database of its release run fails on the flop in no chain.

![ECO changes](runs/eco_layout_zoom.png)

*Release 1.2's changes (`make eco-picture`): added cells filled red, removed tie cells outlined blue, new wire in
dark green.*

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

The figures are release 1.3's, on r4_eco. Sign-off figures come from `signoff run signoff/srio_exerciser.toml -j 8
--record` with the inputs of commit b5444e2 (runs/signoff.csv), the others from the project's own checks and the
hand-off at b5444e2 and the chip-level trial at c88573e (*Layout of release 1.3*).

| target | specification | measured | run |
|---|---|---|---|
| outline | die at most 4.06e6 um2, 53% at the floorplan | 4,059,234 um2 and 53.01%, held within 0.02 points | sign-off `die_area_um2`, `make own-utilization` |
| clk_core and clk_link setup, func and capture, slow corner | slack >= 0 at 7.518 and 8.0 ns | +0.124 ns (RS3 read data to a bank register) | sign-off `slack` |
| hold, every mode and corner | >= 0 | +0.023 ns at fast (retry write data into an SRAM data input), +0.154 ns at slow | sign-off `slack` |
| shift mode timing | slack >= 0 | setup +2.832 ns, output hold +0.097 ns at fast | sign-off `slack` |
| skew per fast domain | <= 0.6 ns | clk_core 0.282 ns, clk_link 0.302 ns at slow | `make own-clock-tree` |
| insertion delay, controller included | <= 2.7 ns | clk_core 2.388 ns, clk_link 2.172 ns at slow | `make own-clock-tree` |
| clock-pin slew, typical corner | <= 150 ps | 59.5 ps, none over | sign-off `clocks` |
| port skew | within 500 ps of the mean (1.2 ns for scan_clk and clk_ring) | 0.133 ns worst in func (clk_link, slow), scan_clk in shift 1.162 ns | sign-off `clocks` |
| PHY ports against clk_link at its pin | slack >= 0 | receive hold +0.401 ns (typical), transmit setup +1.634 ns (slow) | `make own-phy-timing` |
| electrical rules | none over | none over, worst slew 0.583 ns at slow (limit 0.595 ns), worst capacitance 296 fF (limit 300), fanout within 8 | sign-off `electrical` |
| antenna | ratio <= 200 | no net over, and no gate over without diode credit for diodes under 0.16 um2 | sign-off `antenna`, `make own-antenna-strict` |
| transmit and receive throughput | >= 7.9 Gb/s each way | 7.995 and 7.995 Gb/s | bench `test=workload`, sign-off `bench` |
| recovery response | <= 10 link cycles | 10 | bench `test=recovery` |
| gate simulation | every run on the synthesized and final netlists | 24 of 24 items, the twelve runs on both netlists (one weak check, see Open) | sign-off `gatesim` |
| equivalence | final netlist equal to the synthesized one | proved with scan_en at 0 for 165 outputs (the 8 scan_out pins left out), 11,509 register next states, 11,507 clocks and resets, 2,256 macro inputs | sign-off `equiv` |
| controller pulses | two full-rate pulses per capture request, none under half a period | 47,829 checks passed | `make occ-sim` |
| known control outputs after reset | no unknown | 33,193 checks passed on the routed netlist, 9,676 after a power-up reset alone | `make xprop-sim`, `make xprop-powerup` |
| static IR drop | <= 3% per rail | 0.100% (VDD), 0.099% (VSS) with ideal supplies | sign-off `ir` |
| power | reported | 155.0 mW on test=workload at typical | sign-off `power` |
| standard cells | 64,000 (sign-off allows 1.5 times it) | 56,011 logic cells without buffers and ties, 119,299 cells with synthesis buffers | sign-off `size` |
| global route | no overflow | 0 | flow `5_1_grt`, r4 |
| detailed route | no violation | 0 (25 min at 8 threads), and 0 after the repair's reroutes | flow `5_2_route` of r4, `5_4_eco` of r4_eco |
| DRC, the kit's main rules (extra rules left out at over 10,000 cells) | no violation | none, and none in the router's check of the database; density not checked, since the GDS has no fill | sign-off `drc`, `routing` |
| LVS | every pin on its net | passed, 471,742 instances, 81,373 nets and 357 ports compared | sign-off `lvs` |
| coverage | 90% of lines and branches | 97.39% of lines, 95.81% of branches | sign-off `coverage` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 29 of 30 and 19 of 20 caught, one more mutant proved equivalent and replaced | sign-off `mutants` |
| timing models against flat timing | no port group optimistic | 42 of 42 items, every timed port group within 0.01 ps at slow, typical and fast; scan_en and test_mode are constant in func and compare nothing | `make handoff-check` |
| scan chains | every scan register in exactly one chain | 11,491 flops in 8 chains, traced in the handed-off database | `make check-chains` |
| scan shift through every chain | all chains flush | 8 of 8 chains, 11,491 flops, no flop error | `make own-scan-sim` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations | `make own-tm2-spacing` |
| views at chip level | placed, routed and timed in a chip top | 24 of 24 checks, self-test 10 of 10 | `make chip-trial`, `make chip-trial-selftest` |

## Status

Closed:
- Release 1.3's layout r4_eco and its sign-off. The release run from a clean checkout of 499726c, on a machine
  without rumur, ended in SIGNOFF PASS with the release criteria, and `signoff run --record` with the inputs of b5444e2 gave SIGNOFF PASS
  (30 checks). Every project check passes on it: handoff-check 42 of 42, the chain check, the scan shift
  simulation through all eight chains, the own checks and simulations, and the chip-level trial of its views
  (*Layout of release 1.3*). The antenna gates of the first r4_eco are repaired, and signoff/pending is empty.
- The order of configuration words on the ring and the response time-out after a change of TIMEOUT, repaired in
  rtl/ (cases R31 to R34). The three new bench runs fail on release 1.2's RTL and pass on this one, the bench passes
  12 of 12, and sign-off of the sources passes (*Configuration order and the response time-out after TIMEOUT 0*).
- The chain rule on the handed-off database: `make handoff` writes the chain description from the traced chains
  and `make handoff-check` checks it again (`make check-chains`). It fails on release 1.2's routed database, naming
  the register in no chain, and its self-test fails four planted faults. CI runs both on the placement.
- The response time-out at non-zero TIMEOUT: timeout_restart now ends with a real time-out at TIMEOUT 8, answers
  inside the period and after TIMEOUT + 1 units, changes from 32 to 8 and from 8 to 32 with TIDs busy, and a held
  TID freed one period after a change. It passes at seeds 1 to 12, and fails on a TID table whose time-out is one
  unit late or which restarts only held TIDs at a change (*Response time-out periods at non-zero TIMEOUT*).
- Corrections of the specification: the acknowledgement time-out's first link-request and the clock-compensation
  sequence that delays it by one cycle, the scan ports' budgets outside shift, when descriptors are read, when a WAIT
  starts, NREAD spacing against the gap, the gap after run 0, the transmitter's held words, a chosen
  restart-from-retry ahead of the link-request, when LINK_RX_STATUS1 and 2 count, the TIMEOUT restart and the order of
  CONTROL on the ring, which holds back a written CONTROL word. The timeouts run checks the first link-request of the
  acknowledgement time-out against section "Acknowledgement and the window", once where no sequence starts 2,049 link
  cycles after the last data column (2,050 cycles) and once at a packet placed so that one does (2,051). `make
  bench-timeout-selftest`, in CI, sees it fail on a time-out one cycle short and on a link-request that cuts into a
  started sequence (*Acknowledgement time-out beside a clock-compensation sequence*).
- Release 1.2's ECO and its release run: `make signoff` from a clean checkout of 37fe38c rebuilt r3, r3_eco and
  r3_reset and ended in SIGNOFF PASS with the release criteria, with the [frozen] table against release 1.1's
  database and the ECO's goals met, and every project check passed (*Functional ECO of the FIFO read positions'
  reset*, *Release sign-off and clean rebuilds*).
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
- Clock trees. A trunk with one entry per SRAM channel gives clk_core 0.282 ns and clk_link 0.302 ns of skew on
  r4_eco (0.510 and 0.437 ns on r1_eco), 318 and 298 ps inside the limit (*Clock trunk branch points*).
- Hand-off views with timing models that carry the 5% derates in their arcs, a late and an early view per corner.
  `make handoff-check` finds no port group where a model is optimistic against flat timing at slow, typical and
  fast (42 items), and `make handoff-check-selftest` on r3_eco shows the models of the earlier hand-off failing it
  at all three (*Layout at the
  outline with the channel-entry clock trunk*). The abstract gives gate, diffusion, partial metal and via cut areas
  on every signal pin.
- Four-state simulation on the routed netlist, with reset values during each reset, overlapping resets in seven
  orders, a register ring access after every release, and link, core and ring resets in looped-back traffic.
  `make xprop-sim-selftest`, run on fp16_eco, sees four planted faults fail. Traffic also runs straight after a
  power-up reset alone, with no scan load (`make xprop-powerup`, 9,676 checks on r3_reset), and at commit 37fe38c
  `make xprop-powerup-release11` saw the same run fail on release 1.1's netlist.
- Chip-level trial of the views (`make chip-trial`). The committed abstract and models were placed, routed and
  timed in a chip top in OpenROAD and OpenSTA, with a PLL stand-in in the keep-out square, a chip power grid joined
  to every VDD and VSS shape, and the router's antenna check on the abstract's areas. On release 1.3's views at
  c88573e, 24 checks passed (and on release 1.1's at 0aa5438). With the chip registers clocked at the block pin's
  arrival plus sign-off's mean arrival, every port group has positive setup and hold slack, the worst +0.067 ns hold
  at fast (phy_tx_data). `make
  chip-trial-selftest` sees ten bad inputs fail, among them release 1.0's abstract and models on each of their gaps
  (*Chip-level trial of the hand-off views*).
- The kit's DRC on the trial top with the block's GDS merged in (`make chip-trial-drc`, main rules, 51 minutes).
  Nothing fires at the outline, the pin openings, the supply joins or in the keep-out square, after fill cells were
  added to the trial's margins (*Kit DRC of the chip-level trial*). The one rule that still fires is listed under
  Open.
- Specification (*SRIO link exerciser: external interface*), plan (*SRIO link exerciser: plan*), design review
  (*SRIO link exerciser: design review*) and the Murphi models of the link protocol (`make model`, both pass).
- Every unit of the plan in RTL at full size, with unit benches. The top-level testbench and reference model have
  twelve runs, all passing on the RTL and on r4_eco's synthesized and final netlists (sign-off's gatesim). The RTL
  was frozen at commit 37fe9fe and changed again for release 1.3.

Open:
- The routed repair treats a gate from 95% of the antenna limit on, a margin taken from the four gates of one
  layout, where the kit's deck read 0.75 to 6.54 above the router's checker. A gate that the deck reads further
  above would pass the repair and fail `make own-antenna-strict` or sign-off.
- host_in setup at slow has +0.241 ns at the models (+1.199 ns in release 1.2), since the flow's hold repair put
  delay cells at host_in pins; the antenna repair put buffers ahead of four of them.
- Release 1.2 keeps its three faults. Its release run rebuilds it as it was.
- The bench runs of release 1.3 do not see the order of TIMEOUT and CAPTURE_SELECT against CONTROL, wait about 4 us
  rather than 30 us before the core reset of case A, and do not run the wrap of an old deadline. They ran at one
  seed and the default FIFO depth only.
- The time-out periods part of timeout_restart catches a time-out one unit late with only one or two of its six
  answers near the boundary at each seed, catches no time-out one unit early, knows the moment of a TIMEOUT change
  only to within 32 clk_ring cycles, and rests on its own margin of one TIMEOUT unit each way between the TID
  table and the ports (*Response time-out periods at non-zero TIMEOUT*).
- The repeated link-request, which a started clock-compensation sequence can delay by one cycle, is not placed
  beside a sequence, so its check accepts 2,049 or 2,050 cycles.
- The flow's stitcher keeps only the synchronizers' first stages (``*_sync.stage1``) away from chain ends, while the
  chain check rejects every ``*.stage1`` flop there, the reset synchronizers' among them. No placed or routed
  database has ended a chain on one, but an unplaced trial stitch did.
- The reset race of review case R20 is tested in an RTL model with one modelled reset skew of 0.3 ns and by a
  netlist check, not by a gate-level simulation with SDF across the reset tree. In that model a pop at an edge
  after the reader's own reset has reached the position flops is counted but not checked, since the same reset
  clears the reader, and resets of both sides together are not swept. A reset that reaches one of the allowed flops
  (wr_ready, the far-reset synchronizers) inside a write edge's sampling window can still make the memory and the
  write pointer disagree about one push, as in release 1.1.
- The write positions keep only their synchronous clear. In four-state simulation it resolves on release 1.2's
  netlist, but another synthesis could map it through gates that do not, which `make xprop-powerup` would show.
- Sign-off's mutant draw holds no mutant of the read positions' asynchronous clear. Removing it gives release 1.1's
  FIFO, which only the FIFO's power-up unit bench (`make fifo-powerup`, in CI) catches, and the two-state top-level
  bench cannot see an unknown position.
- Release 1.2's archived checks are not run any more: own-reset-arcs needed the ECO's change list and took the
  modes in which the resets are held from a setting, eco_changes.py accepted only the two kinds of register change
  of that ECO, and `make signoff-release11` was not run end to end after release 1.2 moved views/ on.
- The kit's DRC reports 8,192 metal1_pin_Offgrid markers in the trial top (the same with release 1.2's GDS), all at Metal1 pin shapes of the kit's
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
- Four-state resets in traffic fall at one fixed offset each, and none falls during overlapping resets.
- Two mutants survive sign-off's draw (*Mutants that survive sign-off's draw*). With the ring's far-reset
  synchronizer first stage left without reset, the resend to the core comes one clk_ring cycle earlier, which the
  specification's upper bounds allow, so the top-level bench cannot tell it apart. A unit test of the synchronizer
  (`make test-infra`) catches that mutation, and `make test-infra-selftest` shows it failing, but sign-off draws
  against the top-level bench only. u_link_tx.status_due without reset takes a zero at the first clock edge of
  every reset, so it behaves as the flop with reset while the clock runs.
- The resets run's scan_clk check only asks that host_in_ready and phy_tx_data leave their reset values together.
  On the synthesized netlist neither leaves it in 2,048 pulses, and on r4_eco's final netlist both leave it after 11
  to 17 pulses (recorded sign-off run), so the check does not reach the ends of the chains. Every chain of every domain is
  shifted end to end by the scan shift simulation. The capture run's drain check holds a rate that the
  specification does not state.
- `make bench-depth8` builds the same design as `make bench`, since the core-to-link FIFO depth of 8 became the
  default.

Narrow margins that pass:
- hold +23 ps at fast,
- one SRAM data input slew 12 ps under its limit, and one register output 4 fF under its capacitance limit,
- scan_clk port skew in shift 38 ps under its limit,
- host_in setup at slow +0.241 ns.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform (`FLOW_HOME`) and the kit (`PDK_ROOT`), OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Magic, a C compiler,
Python 3.11 or later, and the Debian packages `rumur` (for `make model`), `bc`, `patch` and `time`. `make signoff`
and `make model` first install those Debian packages that are missing with apt-get (`make packages`, as root or
through sudo; `PACKAGES_INSTALL=0` installs nothing). `make signoff` then looks for every program that it will call
(`make signoff-tools`) and stops within a second, naming each one that is missing. `make signoff-tools-selftest`,
which CI runs, shows that check failing on a search path without rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the document check, the tool check's self-test, sign-off of the sources, bench, coverage and mutants, the timeouts run's self-test, the unit benches, the flow through placement with its checks, the early sign-off run, the floorplan check with its self-test, and the chain check with its self-test on the placement |
| `make signoff` | the missing Debian packages installed, the tool check, the full flow to GDS of r4 at 8 threads, the routed repair r4_eco and its hand-off views with their chain and model checks, then side by side `signoff run --release` on r4_eco, the chip-level trial with its self-test, and the project's own checks and simulations |
| `make fifo-reset-race`, `make fifo-reset-fanin` and their `-selftest` | the reset-race sweep of the FIFO with a modelled reset skew, and the check of the reset flops in the FIFO memories' fan-in, each seen to fail on a FIFO that also clears its write position asynchronously |
| `make fifo-powerup`, `make fifo-powerup-selftest` | the FIFO's power-up unit bench, and the same bench failing on a FIFO whose read position is cleared only at clock edges |
| `make xprop-powerup` | the four-state run of traffic straight after a power-up reset alone |
| `make bench`, `make bench RUN=workload` | the top-level testbench |
| `make bench-timeout-selftest` | the timeouts run failing on an acknowledgement time-out one link cycle short and on a link-request that cuts into a started clock-compensation sequence |
| `make model` | the Murphi models (outside CI) |
| `make test-infra`, `make test-infra-selftest` | the unit tests of the synchronizer, the FIFO and the register ring, and the synchronizer without its stage 1 reset |
| `make occ-sim`, `make xprop-sim`, `make xprop-sim-selftest` | the controller simulation, the four-state reset simulation and its planted faults |
| `make synth floorplan place cts grt route final` | the flow stages, each restartable (`FLOW_VARIANT`, `NUM_CORES`) |
| `make eco` | the routed repair of `FLOW_VARIANT`'s final database, into the variant `FLOW_VARIANT_eco`, on sign-off's extraction of it |
| `make handoff FLOW_VARIANT=r4_eco`, `make handoff-views` | the hand-off views in build/handoff with `make handoff-check`, and the copy of the abstract and timing models in views/ |
| `make handoff-check-selftest`, `make handoff-abstract-selftest` | the models without on-chip variation failing the model check, and faults planted in copies of the released database failing the abstract checks (11 cases, about 6 minutes) |
| `make check-chains`, `make check-chains-selftest` | the scan chains traced in the released database against the hand-off's description (`CHAINS_ODB` and `CHAINS_FILE` name another pair), and the check failing on a register with its SCD tied to its own Q, on two chains swapped, on a flop listed twice and on a missing description |
| `make channel-nets`, `make clock-tree-grt` | the nets at the SRAM channel entries of a placement, and the clock trees at global route on the flow's estimate |
| `make own-checks` | skew, insertion, PHY pin timing, TopMetal2 spacing, antennas without diode credit, utilization and the scan shift simulation |
| `make chip-trial`, `make chip-trial-selftest` | the committed abstract and models placed with a PLL stand-in, joined to a chip power grid, routed, antenna-checked and timed in a chip top, and its bad inputs, release 1.0's views among them (after `make handoff`) |
| `make chip-trial-drc` | the kit's DRC on the routed trial top with the block's GDS merged in (after `make chip-trial`, about 50 minutes) |
| `make packages` | rumur, bc, patch and time installed from Debian's packages where missing, as `make signoff` and `make model` do first |
| `make signoff-tools`, `make signoff-tools-selftest` | the tool check that `make signoff` runs first, and the same check on a search path without rumur |
| `make picture` | the routed layout picture in runs/ |

Results go to `build/`, which the flow creates. `runs/` holds the run table and the records of runs that decided
something.
