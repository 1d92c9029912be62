include = "signoff/srio_exerciser.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "r4_eco"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/srio_exerciser/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/srio_exerciser/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/srio_exerciser/$variant/6_final.gds"

# DECKS
# The kit's extra rules are left out, as a release run of over 10,000 cells does. On this 4.2 mm2 die they
# kept the drc check running for over two hours.
[decks]
extra_rules = false

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped into the synthesized netlist, but the chains are stitched by location after global placement"

# MACRO PINS

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a limit that no wire meets, so the read-data pins are held to the range of their delay tables"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_c2l_fifo.rd_gray", "u_c2l_fifo.wr_gray", "u_l2c_fifo.rd_gray", "u_l2c_fifo.wr_gray",
        "u_script_engine.response_freed_gray", "u_script_engine.freed_count[3]"]
reason = "Gray pointers of the two FIFOs and the Gray count of freed response entries; synthesis merges the count's top bit with its binary twin freed_count[3]"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.u_core_sender.request", "u_reg_ring.u_link_sender.request",
        "u_reg_ring.u_core_receiver.acknowledge", "u_reg_ring.u_link_receiver.acknowledge"]
reason = "four-phase handshakes between the register ring and the core and link domains"

[[crossing]]
scheme = "qualified"
from = ["u_c2l_fifo.memory", "u_l2c_fifo.memory"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.u_core_sender.data", "u_reg_ring.u_core_sender.address",
        "u_reg_ring.u_link_sender.data[0]", "u_reg_ring.u_link_sender.address",
        "u_reg_ring.u_core_receiver.status_held", "u_reg_ring.u_link_receiver.status_held"]
reason = "register ring words and status, held while a handshake is open and taken on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is released through a two-flop reset synchronizer in its own clock, and the expected-ackID reset through one in the link clock from all three pins"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_release.q", "u_link_reset.u_release.q", "u_ring_reset.u_release.q"]
modes = ["func"]
reason = "a domain's synchronized reset reaches the other domains only through their far-reset synchronizers"

# HAND-OFF VIEWS
# The abstract and the timing models are committed under views/ and written again by make handoff.

[[rebuilt]]
committed = "views/srio_exerciser.lef"
built = "build/handoff/srio_exerciser.lef"

[[rebuilt]]
committed = "views/srio_exerciser_*.lib"
built = "build/handoff/srio_exerciser_*.lib"
