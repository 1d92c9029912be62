include = "signoff/srio_exerciser.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/srio_exerciser/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/srio_exerciser/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/srio_exerciser/$variant/6_final.gds"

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
stage = "synthesis"
reason = "scan flip-flops are swapped into the synthesized netlist and stitched after global placement"

# MACRO PINS

[[timing.macro_pin]]
name = ["*/u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a limit that no wire meets, so the read-data pins are held to the range of their delay tables"
