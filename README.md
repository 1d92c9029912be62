# srio_exerciser

`srio_exerciser` is a 4x Serial RapidIO link exerciser core in IHP SG13G2. It emulates the logical, transport and
physical layers of a RapidIO 2.x LP-Serial port (2.5 Gbaud per lane, 8b/10b, 24-bit control symbols) against a device
under test: a script engine builds requests with PRBS-31 payloads, the link layer keeps up to 31 unacknowledged packets
for replay in five SRAMs, and a checker verifies everything that comes back. It is one flat block with eight 256x64
SRAMs, four asynchronous clocks (clk_core 133 MHz, clk_link 125 MHz, clk_ring 25 MHz, scan_clk), two on-chip clock
controllers and three modes (func, shift, capture).

The design is **not signed off**. Its latest complete layout, flow variant `fp9` (runs/second_layout.rst), is
routed with no DRC violation left in the router and streamed to GDS, and the full `signoff run` on it ends in
SIGNOFF FAIL (runs/signoff_fp9.rst): the gate simulation of the resets run fails on the layout's netlists, and
timing, clock slew, electrical rules and DRC stay open, each listed below and in `signoff/pending`. Fixes are
committed for each of them: those of commit 81d5c45 are being built as variant `fp15`, and those of commit 2b6ed4b
(read registers of drive 2, clock leaf buffers moved to their loads) only through the clock tree, as `fp16`.
Neither has been through sign-off. The figures below come from variant `fp9` (commits 6a71da9 to 66292e3 with the working-tree clock tree
script described in its record, sign-off configuration of commit 6a71da9) unless a row says otherwise.

![Routed layout of the full design](runs/routed_layout.png)

*Routed layout (flow variant `fp9`): the SRAM column on the east edge under the keep-out, with its channels and
their read registers, the capture store on the north edge west of the keep-out, the PHY pins along the south
edge.*

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core and clk_link setup, func and capture, slow corner | slack >= 0 at 7.518 and 8.0 ns | -0.253 ns (2 of 23,556 endpoints, retry bank register to read register) | sign-off `slack`, fp9 |
| hold, every mode and corner | >= 0 | -0.121 ns at slow (capture store A_DIN), -0.115 ns at fast (retry A_ADDR), 36 endpoints | sign-off `slack`, fp9 |
| shift mode timing | slack >= 0 | setup, removal and output hold met; hold as in func (SRAM input pins) | sign-off `slack`, fp9 |
| skew per fast domain | <= 0.6 ns | clk_core 0.445 ns, clk_link 0.499 ns at slow | `make own-clock-tree`, runs/own_checks.rst, fp9 |
| insertion delay, controller included | <= 2.7 ns | clk_core 2.511 ns, clk_link 2.209 ns at slow | `make own-clock-tree`, fp9 |
| clock-pin slew, typical corner | <= 150 ps | 225.3 ps on 19 of 11,488 pins (retry bank registers) | sign-off `clocks`, fp9 |
| port skew | within 500 ps of the mean | passed | sign-off `clocks`, fp9 |
| PHY ports against clk_link at its pin | slack >= 0 | receive hold +0.187 ns, transmit setup +1.561 ns at slow | `make own-phy-timing`, fp9 |
| electrical rules | none over | capacitance up to 449.7 fF (limit 300) on 30 read register outputs, slew on their loads, fanout 13 on one buffer | sign-off `electrical`, fp9 |
| transmit and receive throughput | >= 7.9 Gb/s each way | 7.995 and 7.995 Gb/s (also at core-to-link FIFO depth 8) | bench `test=workload`, sign-off `bench` |
| recovery response | <= 10 link cycles | 10 | bench `test=recovery` |
| gate simulation | every run on the synthesized and final netlists | synthesized passes; final fails test=resets (fixed in fp15, whose placed netlist passes all runs) | sign-off `gatesim`, fp9 and fp15 |
| controller pulses | two full-rate pulses per capture request, none under half a period | 47,829 checks passed | `make occ-sim` |
| static IR drop | <= 3% per rail | passed (ideal supplies on the TopMetal2 pins) | sign-off `ir`, fp9 |
| standard cells | about 32,000 planned, 64,000 ceiling | 120,770 cells in the synthesized netlist, about 59,000 without synthesis buffers | sign-off `size` (passed) |
| utilization at the floorplan | 53% | 51.5% on a 2,141.28 x 1,946.70 um die | `make own-utilization` (fp2) |
| global route | no overflow | 0 | flow `5_1_grt`, fp9 |
| detailed route | no violation | 0 violations, 0 antenna violations (56 min at 7 threads) | flow `5_2_route`, fp9 |
| DRC (main rules; the kit's extra rules are left out, as at a release of over 10,000 cells) | no violation | 2 NW.b1 at the lower corners of the capture store; M2.b at the macro seams is gone | sign-off `drc`, fp9 |
| LVS | every pin on its net | passed | sign-off `lvs`, fp9 |
| coverage | 90% of lines and branches | 96.3% lines, 93.8% branches | sign-off `coverage` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | passed (28 of 30, 17 of 20 on fp2's run) | sign-off `mutants` |
| scan shift through every chain | all chains flush | 8 of 8 chains, 11,472 flops, no flop error | `make own-scan-sim`, fp9 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations | `make own-tm2-spacing`, fp9 |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review (`doc/design_review.rst`, cases R1 to R15
  and S1 to S11) and the Murphi models of the link protocol (`doc/protocol_model.rst`, `make model`).
- Every unit of the plan in RTL at full size, with unit benches; the top-level testbench and reference model, nine
  runs, all passing on the RTL and on the synthesized netlist in sign-off's `gatesim`.
- Sign-off checks that pass on the layout fp9: lock, design, size, structure, equiv, placement, bench, crossings,
  coverage, grid, antenna, parasitics, corners, constrained, exceptions, sdc, routing, power, ir, lvs, mutants, rtl,
  goals.
- Shift mode in the flow: the flow's constraints leave the clock selects free, so hold is repaired on the paths
  that become scan_clk paths in shift, and the scan_en bound, reset removal and port budgets are timed as in shift
  (runs/second_layout.rst). fp2's shift misses (setup -5.44 ns, hold -0.80 ns) are gone.
- Clock trees: skew and insertion within their limits in both fast domains at every corner, port skew passes, and
  the PHY receive hold at the clock pin (review case S3) is met by delay cells (runs/own_checks.rst).
- The macro seams: the retry macros stand 2 um apart back to back (review case S11), and M2.b is gone.
- A clean checkout of commit 2f3604b rebuilt the design to GDS with `make final NUM_CORES=4` (variant `base`),
  without the project's build folder.
- RTL freeze, declared at commit 37fe9fe (the last change to rtl/). Coverage runs in CI (`make ci`).

Open (each stands in `signoff/pending` with its figure):
- Gate simulation: on fp9 the scan flops shifted on scan_en alone, so the resets run, which leaves shift mode by
  lowering test_mode 200 ns before scan_en, failed on the placed, tree and final netlists. The shift enable is now
  scan_en AND test_mode (commit 81d5c45); the placed netlist of fp15 passes every gate simulation run.
- Setup and electrical rules: the read registers beside the retry macros drive nets that stayed under 300 fF in the
  global route's estimate and reach 450 fF routed. Repair margins (30% capacitance, 20% slew) did not reach them
  on variant fp14, where setup missed by -0.425 ns on the same two paths; the read registers now get drive 2
  (600 fF), commit 2b6ed4b, not yet routed. Buffer removal in timing repair, which had joined 13 loads behind one
  buffer, is off.
- Hold on SRAM input pins lost up to 0.15 ns between global and detailed route. With a hold margin of 0.05 ns every
  hold item passes on fp14 (a margin of 0.1 ns overflowed global routing, variant fp13).
- Clock-pin slew: leaf nets that run round an SRAM. Moving registers to a leaf of their own domain on their side of
  the macro brought it to 175 ps on 14 pins (fp14); a leaf buffer that stands across the macro from all its loads
  now moves to them (commit 2b6ed4b).
- DRC: 2 NW.b1 markers where cells stand at the lower corners of the capture store; the SRAM pin-edge strips now
  reach 3 um past each end.
- `record`: runs/signoff.csv is written by a run with `--record` on the layout that this README reports, which has
  not been done.
- The routed repair stage (`make eco`, `flow/eco.tcl`) routes the whole block again and has not been through
  sign-off; `make signoff` signs off the layout before repair.
- Two mutants survive (the core controller's scan select, which only the scan shift simulation can see, and a ring
  synchronizer reset whose only effect is one cycle less latency); three control mutants survive as well.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module, and for `make model` the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants, the flow through placement with its checks, the early sign-off run and the floorplan check |
| `make signoff` | the full flow to GDS, `signoff run` and the project's own checks |
| `make bench`, `make bench RUN=workload`, `make bench-depth8` | the top-level testbench |
| `make model` | the Murphi models (outside CI) |
| `make occ-sim`, `make xprop-sim` | the controller simulation and the four-state reset simulation |
| `make synth floorplan place cts grt route final` | the flow stages, each restartable (`FLOW_VARIANT`, `NUM_CORES`) |
| `make eco` | the routed repair of `FLOW_VARIANT`'s final database, into the variant `FLOW_VARIANT_eco` |
| `make own-checks` | skew, insertion, PHY pin timing, TopMetal2 spacing, utilization and the scan shift simulation |
| `make picture` | the routed layout picture in runs/ |

Results go to `build/`, which the flow creates. `runs/` holds the run table and the records of runs that decided
something.
