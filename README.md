# srio_exerciser

`srio_exerciser` is a 4x Serial RapidIO link exerciser core in IHP SG13G2. It emulates the logical, transport and
physical layers of a RapidIO 2.x LP-Serial port (2.5 Gbaud per lane, 8b/10b, 24-bit control symbols) against a device
under test: a script engine builds requests with PRBS-31 payloads, the link layer keeps up to 31 unacknowledged packets
for replay in five SRAMs, and a checker verifies everything that comes back. It is one flat block with eight 256x64
SRAMs, four asynchronous clocks (clk_core 133 MHz, clk_link 125 MHz, clk_ring 25 MHz, scan_clk), two on-chip clock
controllers and three modes (func, shift, capture).

The design is **not signed off**. It is placed, routed with no DRC violation left in the router and streamed to GDS
(flow variant `fp2`), and the full `signoff run` has run on that layout. It cannot pass: timing misses in functional and shift
mode, clock skew and slew, Metal2 spacing errors where two SRAMs meet back to back, and an error in our own
configuration of the electrical check remain, each listed below and in `signoff/pending` (runs/signoff_fp2.rst). The figures below come from flow variant `fp2` (commits 454ce32 to
f1ff707, sign-off configuration of commit 5d19ed1) unless a row says otherwise.

![Routed layout of the full design](runs/routed_layout.png)

*Routed layout (flow variant `fp2`): the SRAM column on the east edge under the keep-out, with its channels and
their read registers, the capture store on the north edge, the PHY pins along the south edge.*

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core and clk_link setup, func and capture, slow corner | slack >= 0 at 7.518 and 8.0 ns | func -0.439 ns (7 of 23,556 endpoints, retry bank register to bank mux register) | sign-off `slack`, fp2 |
| hold, func, fast corner | >= 0 | -0.207 ns (2 endpoints, a scan path between two bank registers) | sign-off `slack`, fp2 |
| shift mode timing | slack >= 0 | setup -5.44 ns (scan_en into the core controller's synchronizer), hold -0.80 ns (54 endpoints), output hold -0.51 ns, removal -0.10 ns | sign-off `slack`, fp2 |
| skew per fast domain | <= 0.6 ns | clk_core 0.554 ns, clk_link 0.868 ns at slow (not met) | `make own-checks`, runs/own_checks.rst |
| insertion delay, controller included | <= 2.7 ns | clk_core 2.597 ns, clk_link 2.588 ns at slow | `make own-checks` |
| clock-pin slew, typical corner | <= 150 ps | 351 ps on 16 of 11,488 pins (retry bank registers) | sign-off `clocks` |
| PHY ports against clk_link at its pin | slack >= 0 | receive hold -1.162 ns at slow (not met), transmit setup +1.569 ns | `make own-phy-timing` |
| transmit and receive throughput | >= 7.9 Gb/s each way | 7.995 and 7.995 Gb/s (also at core-to-link FIFO depth 8) | bench `test=workload`, sign-off `bench` |
| recovery response | <= 10 link cycles | 10 | bench `test=recovery` |
| controller pulses | two full-rate pulses per capture request, none under half a period | 47,829 checks passed | `make occ-sim` |
| static IR drop | <= 3% per rail | passed (ideal supplies on the TopMetal2 pins) | sign-off `ir` |
| standard cells | about 32,000 planned, 64,000 ceiling | 120,770 cells in the synthesized netlist, about 59,000 without synthesis buffers | sign-off `size` (passed) |
| utilization at the floorplan | 53% | 51.5% on a 2,141.28 x 1,946.70 um die | `make own-utilization` |
| global route | no overflow | 0 (140 s) | flow `5_1_grt`, runs/channels.rst |
| detailed route | no violation | 0 violations, 0 antenna violations | flow `5_2_route` |
| DRC | no violation | 2,580 M2.b in the deck's back-end table, where two macros meet back to back; the other tables had not finished | sign-off `drc`, runs/signoff_fp2.rst |
| LVS | every pin on its net | passed | sign-off `lvs` |
| coverage | 90% of lines and branches | 96.3% lines, 93.8% branches | sign-off `coverage` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 28 of 30 (93%), 17 of 20 (85%) | sign-off `mutants` |
| scan shift through every chain | all chains flush | 8 of 8 chains, 11,472 flops, on the final netlist | `make own-scan-sim` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 violations | `make own-tm2-spacing` |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review (`doc/design_review.rst`, cases R1 to R15
  and S1 to S10) and the Murphi models of the link protocol (`doc/protocol_model.rst`, `make model`).
- Every unit of the plan in RTL at full size, with unit benches; the top-level testbench and reference model, nine
  runs, all passing on the RTL and, in sign-off's `gatesim`, on the synthesized and final netlists.
- Sign-off checks that pass on the routed layout: lock, design, size, structure, equiv, rtl, crossings, bench,
  coverage, mutants, gatesim, placement, macros, grid, routing (its only item left is a stale pending row), antenna,
  power, ir, lvs, corners, parasitics, sdc.
- The floorplan: the SRAM channels were widened from the nets at their mouths, and nets that enter several channels
  are buffered at each mouth (runs/channels.rst, review case S10).
- Clock trees on planned trunks with the controllers' flops left unbalanced (insertion 2.6 ns against 5.5 ns on the
  first tree).
- A clean checkout of commit 2f3604b rebuilt the design to GDS with `make final NUM_CORES=4` (variant `base`),
  without the project's build folder.
- RTL freeze, declared at commit 37fe9fe (the last change to rtl/): the routed layout's sign-off run calls for no
  RTL change. Coverage runs in CI from here on (`make ci`).

Open (each stands in `signoff/pending` with its figure):
- Functional setup: seven retry bank registers, which stand beside their macro pins, drive 784 um back to the bank
  mux and miss by up to 0.44 ns, and their clock leaves reach them late and slowly (clock slew, port skew of
  0.58 ns against 0.5 ns on `u_link_tx.retry_wr_data[3]`).
- Functional hold at the fast corner on one scan path between bank registers (-0.21 ns), which the flow's two-corner
  hold repair could not mend.
- Shift mode: the flow times only the functional mode, so the scan_en tree to the core controller, the reset
  removal paths and the paths that become scan_clk paths in shift mode are not repaired.
- clk_link skew 0.868 ns at slow (limit 0.6 ns): one trunk buffer drives seven taps of the lowest channel.
- PHY receive hold at the clock pin (review case S3): no delay cells are inserted yet.
- DRC: the retry macros RS1 and RS2, and RS3 and RS4, met back to back, which put their edge Metal2 50 nm apart
  (1,290 M2.b errors along each seam). The floorplan now stands the backs 2 um apart (review case S11); no layout
  has been built with it yet.
- The electrical check did not run on this layout: our `[[timing.macro_pin]]` entry named the SRAM pins with a `/`
  where the flat names have a `.`; the entry is fixed. The flow's own report listed 3 slew, 7 fanout and 18
  capacitance violations.
- The routed repair stage (`make eco`, `flow/eco.tcl`) repairs them and routes the whole block again, because the
  router stops on its own wires at SRAM and block pins (DRT-1010) in an incremental route. Its first complete run
  routed clean but left 7 slew and 9 fanout misses, one antenna violation and -0.31 ns of hold in the flow's own
  report, and has not been through sign-off (runs/first_route.rst). `make signoff` therefore signs off the layout
  before repair.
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
