# srio_exerciser

`srio_exerciser` is a 4x Serial RapidIO link exerciser core in IHP SG13G2. It emulates the logical, transport and
physical layers of a RapidIO 2.x LP-Serial port (2.5 Gbaud per lane, 8b/10b, 24-bit control symbols) against a device
under test: a script engine builds requests with PRBS-31 payloads, the link layer keeps up to 31 unacknowledged packets
for replay in five SRAMs, and a checker verifies everything that comes back. It is one flat block with eight 256x64
SRAMs, four asynchronous clocks (clk_core 133 MHz, clk_link 125 MHz, clk_ring 25 MHz, scan_clk), two on-chip clock
controllers and three modes (func, shift, capture).

The design is **not signed off**. Its latest complete layout, flow variant `fp16` (runs/third_layout.rst), built
with `make final` from commit 2b6ed4b, is routed with no DRC violation left in the router and streamed to GDS, and
the full `signoff run --record` on it (sign-off configuration of commit b445ddf, runs/signoff.csv) ends in
SIGNOFF FAIL: 24 checks pass, DRC is clean, gate simulation passes on every netlist; one antenna ratio, setup
on 9 endpoints, hold on 1, clock-pin slew on 15 pins, two capacitance items and an unbuffered scan output remain,
each listed below and in
`signoff/pending`. The routed repair stage (`make eco`) built variant `fp16_eco` from it. Sign-off's timing and
antenna checks on that variant found it no better (runs/third_layout.rst), so it is not the layout reported
here. The figures below come from variant `fp16` unless a row says otherwise.

![Routed layout of the full design](runs/routed_layout.png)

*Routed layout (flow variant `fp16`): the SRAM column on the east edge under the keep-out, with its channels and
their read registers, the capture store on the north edge west of the keep-out, the PHY pins along the south
edge.*

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core and clk_link setup, func and capture, slow corner | slack >= 0 at 7.518 and 8.0 ns | -0.122 ns on 9 of 23,557 endpoints (compensation_second to retry bank registers) | sign-off `slack`, fp16 |
| hold, every mode and corner | >= 0 | -0.009 ns at fast on 1 endpoint (a scan input, SCD), met everywhere else | sign-off `slack`, fp16 |
| shift mode timing | slack >= 0 | setup, removal and output hold met; hold as in func | sign-off `slack`, fp16 |
| skew per fast domain | <= 0.6 ns | clk_core 0.543 ns, clk_link 0.543 ns at slow | `make own-clock-tree`, runs/own_checks.rst, fp16 |
| insertion delay, controller included | <= 2.7 ns | clk_core 2.559 ns, clk_link 2.229 ns at slow | `make own-clock-tree`, fp16 |
| clock-pin slew, typical corner | <= 150 ps | 167.4 ps on 15 of 11,488 pins (retry bank registers) | sign-off `clocks`, fp16 |
| port skew | within 500 ps of the mean | passed | sign-off `clocks`, fp16 |
| PHY ports against clk_link at its pin | slack >= 0 | receive hold +0.202 ns, transmit setup +1.574 ns at slow | `make own-phy-timing`, fp16 |
| electrical rules | none over | capacitance 322.3 and 311.1 fF (limit 300) on two retry write-data registers; scan_out[4] without a port buffer | sign-off `electrical`, fp16 |
| antenna | ratio <= 200 | one Metal2 net at 225.99 | sign-off `antenna`, fp16 |
| transmit and receive throughput | >= 7.9 Gb/s each way | 7.995 and 7.995 Gb/s (also at core-to-link FIFO depth 8) | bench `test=workload`, sign-off `bench` |
| recovery response | <= 10 link cycles | 10 | bench `test=recovery` |
| gate simulation | every run on the synthesized and final netlists | 18 of 18 runs pass | sign-off `gatesim`, fp16 |
| controller pulses | two full-rate pulses per capture request, none under half a period | 47,829 checks passed | `make occ-sim` |
| static IR drop | <= 3% per rail | passed (ideal supplies on the TopMetal2 pins) | sign-off `ir`, fp16 |
| standard cells | about 32,000 planned, 64,000 ceiling | 120,769 cells in the synthesized netlist, about 56,500 logic cells without synthesis buffers | sign-off `size` (passed) |
| utilization at the floorplan | 53% | 51.5% on a 2,141.28 x 1,946.70 um die | `make own-utilization` (fp2) |
| global route | no overflow | 0 | flow `5_1_grt`, fp16 |
| detailed route | no violation | 0 violations (five antenna rounds, 104 min at 8 threads) | flow `5_2_route`, fp16 |
| DRC (main rules; the kit's extra rules are left out, as at a release of over 10,000 cells) | no violation | none | sign-off `drc`, fp16 |
| LVS | every pin on its net | passed | sign-off `lvs`, fp16 |
| coverage | 90% of lines and branches | 96.9% lines, 95.2% branches | sign-off `coverage` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | passed, 93.3% and 85% | sign-off `mutants`, fp16 run |
| scan shift through every chain | all chains flush | 8 of 8 chains, 11,472 flops, no flop error | `make own-scan-sim`, fp16 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations | `make own-tm2-spacing`, fp16 |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review (`doc/design_review.rst`, cases R1 to R15
  and S1 to S13) and the Murphi models of the link protocol (`doc/protocol_model.rst`, `make model`).
- Every unit of the plan in RTL at full size, with unit benches; the top-level testbench and reference model, nine
  runs, all passing on the RTL and, in sign-off's `gatesim`, on the synthesized and final netlists of fp16.
- Sign-off checks that pass on the layout fp16: lock, design, size, structure, equiv, placement, bench, crossings,
  coverage, grid, parasitics, corners, macros, power, drc, lvs, ir, constrained, exceptions, sdc, routing,
  gatesim, mutants, rtl, goals. That run wrote runs/signoff.csv for `record`, which then failed only on its stale
  pending row, now removed; the drc row was stale likewise and is removed.
- Gate simulation on the layout netlists (review case S12: the scan shift enable is scan_en AND test_mode) and the
  NW.b1 markers at the capture store (case S13): both gone on fp15 and fp16.
- The read registers beside the retry macros have drive 2; the 450 fF nets of fp9 are gone.
- Shift mode in the flow, clock trees within their skew and insertion limits, port skew, the PHY pin timing (case
  S3) and the macro seams (case S11), as on fp9 (runs/second_layout.rst).
- A clean checkout of commit 2f3604b rebuilt the design to GDS with `make final NUM_CORES=4` (variant `base`),
  without the project's build folder.
- RTL freeze, declared at commit 37fe9fe (the last change to rtl/). Coverage runs in CI (`make ci`).

Open (each stands in `signoff/pending` with its figure):
- Setup: 9 endpoints at -0.122 ns, where a select from u_link_tx.compensation_second reaches the retry bank
  registers through a chain of drive 1 and 2 buffers placed by the flow's design repair (up to 1.09 ns per stage).
- Hold: one scan input at -0.009 ns at fast.
- Clock-pin slew: 167.4 ps on 15 retry bank register pins (limit 150 ps).
- Electrical: two retry write-data registers drive 322 and 311 fF (limit 300 fF); scan_out[4] leaves a chain
  register that also feeds logic, with no port buffer (the scan stitch adds none).
- Antenna: one Metal2 net at a ratio of 226 (limit 200), left after the detailed route's five repair rounds.
- The routed repair (`make eco`, the variant `FLOW_VARIANT_eco`) takes clock pins over 0.16 ns of slew at slow
  behind new buffers, repairs slew, capacitance, fanout and hold, and routes the block again. It repairs on the
  placement estimate, and the new route undoes part of its work: on fp16_eco, sign-off's timing and antenna
  checks read setup -0.143 ns, hold -0.008 ns, clock-pin slew 172 ps on 5 pins, 1.665 ns of slew on an SRAM data
  input and 4 antenna nets (runs/third_layout.rst). It does not converge as it stands, and `make signoff` leaves
  it out. No full sign-off run was made on fp16_eco.
- Two mutants survive (the core controller's scan select, which only the scan shift simulation can see, and a ring
  synchronizer reset whose only effect is one cycle less latency); three control mutants survive as well.
- Clock skew is 0.543 ns in both fast domains on fp16 (limit 0.6 ns), 57 ps of margin.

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
