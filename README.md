# srio_exerciser

`srio_exerciser` is a 4x Serial RapidIO link exerciser core in IHP SG13G2. It emulates the logical, transport and
physical layers of a RapidIO 2.x LP-Serial port (2.5 Gbaud per lane, 8b/10b, 24-bit control symbols) against a device
under test: a script engine builds requests with PRBS-31 payloads, the link layer keeps up to 31 unacknowledged packets
for replay in five SRAMs, and a checker verifies everything that comes back. It is one flat block with eight 256x64
SRAMs, four asynchronous clocks (clk_core 133 MHz, clk_link 125 MHz, clk_ring 25 MHz, scan_clk), two on-chip clock
controllers and three modes (func, shift, capture).

The design is **signed off**: `signoff run` ends in **SIGNOFF PASS** (29 checks passed, 5 not applicable) on
flow variant `fp16_eco`, the routed repair of the third layout. The layout `fp16` was built with
`make final FLOW_VARIANT=fp16 NUM_CORES=8` from commit 2b6ed4b, whose flow inputs are those of this commit apart
from the repair stage. The repair (`make eco FLOW_VARIANT=fp16 NUM_CORES=8`, commit 9ad7075) sized 12 cells,
moved or added 4 clock buffers, added a port buffer and a delay cell, and rerouted only the 44 nets it touched
(runs/routed_repair.rst). The sign-off run used the configuration of commit 9c07551 with `--record`
(runs/signoff.csv). The figures below come from that run and from the project's own checks on `fp16_eco`. The
bench gained checks afterwards (last at commit 0323c57). The whole command was run again on fp16_eco at commit
8d57a9a, with that bench: SIGNOFF PASS, 30 checks passed (record included), 4 not applicable, every recorded
figure unchanged (runs/release_signoff.rst).

![Routed layout of the full design](runs/routed_layout.png)

*Routed layout (flow variant `fp16_eco`): the SRAM column on the east edge under the keep-out, with its channels and
their read registers, the capture store on the north edge west of the keep-out, the PHY pins along the south
edge.*

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core and clk_link setup, func and capture, slow corner | slack >= 0 at 7.518 and 8.0 ns | +0.106 ns (SRAM 0 read data to a bank register) | sign-off `slack`, fp16_eco |
| hold, every mode and corner | >= 0 | +0.031 ns at fast (a scan hop in the TID table) | sign-off `slack`, fp16_eco |
| shift mode timing | slack >= 0 | setup +2.803 ns, hold +0.031 ns, output hold +0.058 ns | sign-off `slack`, fp16_eco |
| skew per fast domain | <= 0.6 ns | clk_core 0.512 ns, clk_link 0.558 ns at slow | `make own-clock-tree`, runs/own_checks.rst, fp16_eco |
| insertion delay, controller included | <= 2.7 ns | clk_core 2.518 ns, clk_link 2.234 ns at slow | `make own-clock-tree`, fp16_eco |
| clock-pin slew, typical corner | <= 150 ps | 138.5 ps, none over | sign-off `clocks`, fp16_eco |
| port skew | within 500 ps of the mean | 0.269 ns worst (clk_link, slow) | sign-off `clocks`, fp16_eco |
| PHY ports against clk_link at its pin | slack >= 0 | receive hold +0.212 ns, transmit setup +1.582 ns at slow | `make own-phy-timing`, fp16_eco |
| electrical rules | none over | none; worst capacitance 275.8 fF (limit 300), every port buffered | sign-off `electrical`, fp16_eco |
| antenna | ratio <= 200 | no net over; no gate over with diode credit only for diodes over 0.16 um2 | sign-off `antenna`, and `make own-antenna-strict`, fp16_eco |
| transmit and receive throughput | >= 7.9 Gb/s each way | 7.995 and 7.995 Gb/s (also at core-to-link FIFO depth 8) | bench `test=workload`, sign-off `bench` |
| recovery response | <= 10 link cycles | 10 | bench `test=recovery` |
| gate simulation | every run on the synthesized and final netlists | 18 of 18 runs pass | sign-off `gatesim`, fp16_eco |
| controller pulses | two full-rate pulses per capture request, none under half a period | 47,829 checks passed | `make occ-sim` |
| known control outputs after reset | no unknown | 5,740 checks, none unknown (synthesized netlist) | `make xprop-sim`, fp16_eco |
| static IR drop | <= 3% per rail | 0.17% (VSS), 0.16% (VDD), ideal supplies on the TopMetal2 pins | sign-off `ir`, fp16_eco |
| power | reported | 157.3 mW on test=workload at typical | sign-off `power`, fp16_eco |
| standard cells | about 32,000 planned, 64,000 ceiling | 120,769 cells in the synthesized netlist, about 56,500 logic cells without synthesis buffers | sign-off `size` (passed) |
| utilization at the floorplan | 53% | 51.52% on a 2,141.28 x 1,946.70 um die | `make own-utilization`, fp16_eco |
| global route | no overflow | 0 | flow `5_1_grt`, fp16 |
| detailed route | no violation | 0 violations (fp16: five antenna rounds, 104 min at 8 threads; repair: 44 nets) | flow `5_2_route`, fp16, and `5_4_eco`, fp16_eco |
| DRC (main rules; the kit's extra rules are left out, as at a release of over 10,000 cells) | no violation | none | sign-off `drc`, fp16_eco |
| LVS | every pin on its net | passed, 494,587 instances and 82,211 nets compared | sign-off `lvs`, fp16_eco |
| coverage | 90% of lines and branches | 96.9% lines, 95.2% branches | sign-off `coverage` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | passed, 96.7% (29 of 30, 1 proved equivalent) and 95% (19 of 20) | sign-off `mutants` at commit 0323c57 (`--only bench,coverage,mutants,gatesim --record`), fp16_eco |
| scan shift through every chain | all chains flush | 8 of 8 chains, 11,472 flops, no flop error | `make own-scan-sim`, fp16_eco |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations | `make own-tm2-spacing`, fp16_eco |

## Status

Closed:
- Sign-off: SIGNOFF PASS on fp16_eco, with no pending row, last at commit 8d57a9a. Every check that applies
  passes, among them slack, clocks, electrical, antenna, drc, lvs, gatesim, mutants, coverage, crossings, equiv,
  ir and power.
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review (`doc/design_review.rst`, cases R1 to R15
  and S1 to S13) and the Murphi models of the link protocol (`doc/protocol_model.rst`, `make model`).
- Every unit of the plan in RTL at full size, with unit benches; the top-level testbench and reference model, nine
  runs, all passing on the RTL and, in sign-off's `gatesim`, on the synthesized and final netlists of fp16_eco.
- The routed repair (`make eco`) is incremental: it times the layout on sign-off's own extraction of it, repairs
  with sizing, a few buffers and a delay cell, and reroutes only the nets it touched. On fp16 it cleared the
  setup, hold, clock-slew, capacitance, port-buffer and antenna items that the full route had left
  (runs/routed_repair.rst).
- The project's own checks on fp16_eco: skew, insertion, PHY pin timing, scan shift, TopMetal2 spacing,
  antennas without diode credit, utilization, the controller simulation, the four-state reset simulation and the
  Murphi models pass (runs/own_checks.rst). The antenna deck without diode credit flags the one gate of fp16
  that sign-off's antenna check failed before the repair, and no gate of fp16_eco.
- `make signoff FLOW_VARIANT=fp16 NUM_CORES=8` from a clean checkout of commit c302d0d, with an empty build folder,
  rebuilt the design to GDS, repaired it, ran `signoff run` (SIGNOFF PASS, 30 checks passed, 4 not applicable)
  and the project's checks (all pass) in 4 hours 24 minutes (runs/release_signoff.rst). Its final databases and
  netlists are byte-identical to those of fp16 and fp16_eco in the main build, and its GDS differs only in header
  dates. Flow inputs are unchanged since c302d0d. The signed-off layout needs `FLOW_VARIANT=fp16 NUM_CORES=8`,
  since the flow repeats exactly only at one thread count.
- RTL freeze, declared at commit 37fe9fe (the last change to rtl/). Coverage runs in CI (`make ci`).

Open:
- The four-state reset simulation (`make xprop-sim`) runs on the synthesized netlist, since Icarus Verilog 13
  cannot elaborate the RTL (a variable part-select in rtl/pcs_rx.sv, an internal assertion at rtl/link_tx.sv). On
  fp16_eco it passes (5,740 checks, no unknown output) and fails as it should when the ring reset is never
  asserted. In that netlist scan_out is still tied low, so its check there cannot fail. A run on the routed
  netlist (not a make target) left scan_out bits 0, 1, 3, 5 and 6 unknown in func mode, because those chains end
  on data registers without reset; scan_out is then unknown outside shift until the chain is flushed.
- Clock skew in clk_link is 0.558 ns at slow (limit 0.6 ns), 42 ps of margin.
- Two mutants survive sign-off's draw (commit 0323c57). Over all modules, the first stage of the ring's
  core-reset synchronizer without reset lets the ring resend its defaults to the core one clk_ring cycle (40 ns)
  earlier after a ring-only reset. The specification gives only upper bounds for that resend (32 clk_ring cycles
  for a written value, 8 for a snapshot), and both hold, so no check that the specification supports can see it.
  In control logic, u_link_tx.status_due without reset survives: in the netlist that flop still takes a zero from
  its held counter at the first clock edge of every reset, so no reset with a running clock shows it. The bench's
  link-start check catches an RTL copy in which the flag holds its value through reset, but not sign-off's
  netlist mutant.
- The resets run's scan_clk check (commit 0323c57), which caught the core controller's clock-mux select stuck at
  0, needs the core and link outputs to leave their reset values together. It passes on the synthesized netlist
  only because that netlist's scan flops hold their values in shift, and on the final netlist it stops after 58
  pulses, before a full flush; the chains themselves are checked by the scan shift simulation.
- The capture run's drain check (32 records in at most 264 clk_core cycles with the host ready in runs of three)
  holds this design's drain rate under back-pressure, which the specification does not state.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module, and for `make model` the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants, the flow through placement with its checks, the early sign-off run and the floorplan check |
| `make signoff FLOW_VARIANT=fp16 NUM_CORES=8` | the full flow to GDS, the routed repair, `signoff run` on the repaired variant and the project's own checks |
| `make bench`, `make bench RUN=workload`, `make bench-depth8` | the top-level testbench |
| `make model` | the Murphi models (outside CI) |
| `make occ-sim`, `make xprop-sim` | the controller simulation and the four-state reset simulation |
| `make synth floorplan place cts grt route final` | the flow stages, each restartable (`FLOW_VARIANT`, `NUM_CORES`) |
| `make eco` | the routed repair of `FLOW_VARIANT`'s final database, into the variant `FLOW_VARIANT_eco`, on sign-off's extraction of it |
| `make own-checks` | skew, insertion, PHY pin timing, TopMetal2 spacing, antennas without diode credit, utilization and the scan shift simulation |
| `make picture` | the routed layout picture in runs/ |

Results go to `build/`, which the flow creates. `runs/` holds the run table and the records of runs that decided
something.
