import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
Q_DELAY_NS = 0.1


def give_up(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final database")
parser.add_argument("--chains", required=True, help="scan chain description written by the flow")
parser.add_argument("--work", required=True, help="folder for the netlist, models and simulation")
parser.add_argument("--count", type=int, default=8, help="number of chains the design must have")
parser.add_argument("--seconds", type=int, default=3600, help="time limit of the simulation")
arguments = parser.parse_args()

odb = Path(arguments.odb)
description = Path(arguments.chains)
work = Path(arguments.work)
for path in [odb, description, CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v", *SRAM_MODELS]:
    if not path.is_file():
        give_up(f"{path} is missing")
work.mkdir(parents=True, exist_ok=True)

# CHAIN DESCRIPTION
# Each chain is a header line and then its flops, one a line, from scan_in to scan_out.
chains = []
header = re.compile(r"chain (\d+) domain (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$")
for number, line in enumerate(description.read_text().splitlines(), 1):
    if not line.strip():
        continue
    found = header.match(line)
    if found:
        chain, domain, scan_in, scan_out, length = found.groups()
        chains.append({"chain": int(chain), "domain": domain, "in": int(scan_in), "out": int(scan_out),
                       "length": int(length), "flops": []})
    elif line.startswith(" ") and chains:
        chains[-1]["flops"].append(line.strip())
    else:
        give_up(f"{description}:{number}: cannot read '{line}'")

if len(chains) != arguments.count:
    give_up(f"{description} holds {len(chains)} chains, not {arguments.count}")
for chain in chains:
    if chain["length"] != len(chain["flops"]) or not chain["flops"]:
        give_up(f"chain {chain['chain']} says length {chain['length']} and lists {len(chain['flops'])} flops")
    print(f"chain {chain['chain']}: {chain['domain']}, scan_in[{chain['in']}] to scan_out[{chain['out']}], "
          f"{chain['length']} flops")

# TESTBENCH INCLUDE
# Icarus takes no unpacked array parameter, so the chains' figures are variables that a task fills.
lines = [f"localparam int CHAINS = {len(chains)};",
         f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
         "int LENGTH [CHAINS];",
         "int IN_BIT [CHAINS];",
         "int OUT_BIT [CHAINS];",
         "task automatic describe_chains();"]
for index, chain in enumerate(chains):
    lines.append(f"  LENGTH[{index}] = {chain['length']};")
    lines.append(f"  IN_BIT[{index}] = {chain['in']};")
    lines.append(f"  OUT_BIT[{index}] = {chain['out']};")
lines.append("endtask")

# The database escapes brackets in names, and the netlist holds them as escaped identifiers.
lines.append("task automatic check_flops();")
for index, chain in enumerate(chains):
    for position, flop in enumerate(chain["flops"]):
        name = re.sub(r"\\(.)", r"\1", flop)
        lines.append(f'  check_flop({index}, {position}, dut.\\{name} .Q, "{name}");')
lines.append("endtask")
(work / "chains.svh").write_text("\n".join(lines) + "\n")

# NETLIST
netlist = work / "final.v"
script = work / "write_netlist.tcl"
# The clock tree names some fanout buffers after the net they drive, which the database allows and Verilog does
# not. Such nets are renamed in this session only, since the testbench refers to instances and ports alone.
script.write_text(f"""read_db {odb}
set renamed 0
foreach net [[ord::get_db_block] getNets] {{
  set name [$net getName]
  if {{[llength [$net getBTerms]] || [[ord::get_db_block] findInst $name] eq ""}} {{
    continue
  }}
  $net rename "${{name}}_net"
  incr renamed
}}
puts "renamed $renamed nets that share an instance's name"
write_verilog {netlist}
""")
written = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)],
                         capture_output=True, text=True)
if written.returncode or not netlist.is_file():
    give_up(f"openroad could not write the netlist: {written.stdout[-2000:]}{written.stderr[-2000:]}")

# CELL MODELS
# Icarus runs the clock tree's buffers in zero time, so a flop's output could reach the next flop in the
# chain ahead of that flop's clock edge. The copy gives every flop and latch output 100 ps to keep the order.
models = []
module = ""
for line in (CELL_MODELS / "sg13g2_stdcell.v").read_text().splitlines():
    if line.startswith("module "):
        module = line.split()[1]
    if re.match(r"sg13g2_(s?df|dl)", module):
        line = re.sub(r"^(\s*)buf \((Q|Q_N),", rf"\1buf #{Q_DELAY_NS} (\2,", line)
    models.append(line)
cell_models = work / "sg13g2_stdcell_delayed_q.v"
cell_models.write_text("\n".join(models) + "\n")

# SIMULATION
binary = work / "scan_shift.vvp"
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), "-o", str(binary),
           str(HERE / "scan_shift_tb.sv"), str(netlist), str(CELL_MODELS / "sg13g2_udp.v"), str(cell_models),
           *map(str, SRAM_MODELS)]
compiled = subprocess.run(command, capture_output=True, text=True)
compile_log.write_text(compiled.stdout + compiled.stderr)
if compiled.returncode:
    errors = [line for line in compile_log.read_text().splitlines() if "ifnone with an edge-sensitive path" not in line]
    give_up("Icarus could not compile the netlist:\n" + "\n".join(errors[:20]))

try:
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=arguments.seconds)
except subprocess.TimeoutExpired:
    give_up(f"the simulation ran past {arguments.seconds} s")
(work / "scan_shift.log").write_text(run.stdout + run.stderr)
print(run.stdout, end="")
if run.returncode or not re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M):
    if not re.search(r"^\d+ passed, \d+ failed$", run.stdout, re.M):
        give_up("the simulation ended without its summary")
    sys.exit(1)
