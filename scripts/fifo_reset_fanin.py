#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

# Reset flops that may feed a FIFO memory flop's D pin, by FIFO. Each reaches the memory only through wr_push,
# so a reset can drop the push but never move the slot that a word is written to. Synthesis merges the write
# side's far-reset synchronizer with the other FIFO's read-side one, which has the same clock, input and reset.
ALLOWED = {
    "u_c2l_fifo": (
        (r"u_c2l_fifo\.wr_ready\$", "wr_ready"),
        (r"u_c2l_fifo\.u_wr_far_reset_sync\.", "far-reset synchronizer, through wr_clear"),
        (r"u_l2c_fifo\.u_rd_far_reset_sync\.", "far-reset synchronizer merged with the link-to-core read side's"),
        (r"u_script_engine\.out_valid\$", "script engine's word valid, through wr_en"),
    ),
    "u_l2c_fifo": (
        (r"u_l2c_fifo\.wr_ready\$", "wr_ready"),
        (r"u_l2c_fifo\.u_wr_far_reset_sync\.", "far-reset synchronizer, through wr_clear"),
        (r"u_c2l_fifo\.u_rd_far_reset_sync\.", "far-reset synchronizer merged with the core-to-link read side's"),
        (r"u_link_rx\.fifo_wr_en\$", "link receiver's write enable, through wr_en"),
    ),
}


class NetlistError(Exception):
    pass


# LIBERTY
# Simple attributes in the kit's SRAM views are not always closed by a semicolon, so every line of a statement
# is read as an attribute of its own.
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    start = 0

    def attributes(statement):
        for line in statement.split("\n"):
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*$", line)
            if cell is None or not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            parent = stack[-1][0] if stack else ""
            if len(stack) == 3 and parent in ("pin", "bus") and key == "direction":
                cell["pins"][stack[-1][1]] = value
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif len(stack) == 3 and parent in ("ff", "latch") and key in ("clear", "preset"):
                cell["resets"].update(re.findall(r"[A-Za-z_]\w*", value))

    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{};]', text):
        token = match.group()
        if token.startswith('"'):
            continue
        statement = text[start:match.start()]
        start = match.end()
        if token == "{":
            header = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", statement)
            if not header:
                raise NetlistError("%s: group header '%s' not understood" % (path, statement.strip()[:60]))
            attributes(statement[:header.start()])
            group, name = header.group(1), header.group(2).strip().strip('"')
            stack.append((group, name))
            if len(stack) == 2 and group == "cell":
                cell = {"pins": {}, "sequential": False, "resets": set()}
                cells[name] = cell
            elif cell is not None and len(stack) == 3 and group in ("ff", "latch", "memory", "statetable", "ff_bank", "latch_bank"):
                cell["sequential"] = True
        elif token == ";":
            attributes(statement)
        else:
            attributes(statement)
            if not stack:
                raise NetlistError("%s: unbalanced braces" % path)
            stack.pop()
            if len(stack) == 1:
                cell = None
    if stack:
        raise NetlistError("%s: %d groups left open" % (path, len(stack)))


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("%s:%d: cannot parse '%s'" % (path, line, text[position:position + 40].split("\n")[0]))
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0
        position = match.end()


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ranges = {}
        self.instances = []
        self.drivers = {}
        self.ports = {}
        self.stream = tokens(path)
        self.token = next(self.stream, None)
        self.parse()

    # TOKEN STREAM
    def error(self, what):
        where = self.token[2] if self.token else "end"
        found = self.token[1] if self.token else "end of file"
        raise NetlistError("%s:%s: %s, found '%s'" % (self.path, where, what, found))

    def peek(self, value):
        return self.token is not None and self.token[1] == value

    def take(self, value=None, kind=None):
        if self.token is None or (value is not None and self.token[1] != value) or (kind is not None and self.token[0] != kind):
            self.error("expected %s" % (value or kind))
        current = self.token
        self.token = next(self.stream, None)
        return current

    # STATEMENTS
    def parse(self):
        modules = 0
        while self.token is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                self.error("more than one module, the check needs a flat netlist")
            self.top = self.take(kind="name")[1]
            if self.peek("("):
                self.take("(")
                while not self.peek(")"):
                    self.take(kind="name")
                    if self.peek(","):
                        self.take(",")
                self.take(")")
            self.take(";")
            while not self.peek("endmodule"):
                if self.token is None:
                    self.error("endmodule missing")
                keyword = self.token[1]
                if keyword in ("input", "output", "inout", "wire"):
                    self.declaration()
                elif keyword == "assign":
                    self.assignment()
                elif self.token[0] == "name":
                    self.instance()
                else:
                    self.error("statement not understood")
            self.take("endmodule")

    def declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek("["):
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if bits is not None or name not in self.ranges:
                self.ranges[name] = bits
            if direction == "input":
                for bit in self.expand(name, None):
                    self.drive(bit, ("port", name))
            if self.peek(";"):
                break
            self.take(",")
        self.take(";")

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            self.error("assign of %d bits to %d bits" % (len(source), len(target)))
        for left, right in zip(target, source):
            self.drive(left, ("alias", right))

    def instance(self):
        cell_name, line = self.take(kind="name")[1:]
        cell = self.library.get(cell_name)
        if cell is None:
            raise NetlistError("%s:%d: cell %s is not in the Liberty files" % (self.path, line, cell_name))
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        while not self.peek(")"):
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.expression() if not self.peek(")") else []
            self.take(")")
            if self.peek(","):
                self.take(",")
        self.take(")")
        self.take(";")
        index = len(self.instances)
        self.instances.append((name, cell_name, pins))
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise NetlistError("%s:%d: %s has no pin %s" % (self.path, line, cell_name, pin))
            if direction == "output":
                for bit in bits:
                    self.drive(bit, ("cell", index, pin))
            elif direction != "input":
                raise NetlistError("%s:%d: %s pin %s is %s" % (self.path, line, cell_name, pin, direction))

    def expression(self):
        if self.peek("{"):
            self.take("{")
            if self.token[0] == "number":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek(","):
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, value, _ = self.take()
        if kind == "constant":
            width = value.replace(" ", "").split("'")[0]
            return [("constant", value)] * (int(width) if width else 1)
        if kind != "name":
            self.error("net or constant expected")
        if not self.peek("["):
            return self.expand(value, None)
        self.take("[")
        high = int(self.take(kind="number")[1])
        low = high
        if self.peek(":"):
            self.take(":")
            low = int(self.take(kind="number")[1])
        self.take("]")
        return self.expand(value, (high, low))

    def expand(self, name, select):
        if select is None:
            if name not in self.ranges:
                self.error("net %s used before its declaration" % name)
            select = self.ranges[name]
            if select is None:
                return [(name, None)]
        high, low = select
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]

    def drive(self, bit, driver):
        if bit[0] == "constant":
            self.error("a constant is driven")
        if bit in self.drivers:
            self.error("%s has a second driver" % net_name(bit))
        self.drivers[bit] = driver


def net_name(bit):
    return bit[0] if bit[1] is None else "%s[%d]" % bit


# CONES
class Cones:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library

    def cell(self, index):
        return self.library[self.netlist.instances[index][1]]

    def inputs(self, index):
        name, cell_name, pins = self.netlist.instances[index]
        cell = self.library[cell_name]
        return [bit for pin, bits in pins.items() if cell["pins"][pin] == "input" for bit in bits]

    def fanin(self, seeds):
        # Breadth-first through combinational cells from net bits to the storage cells, ports and constants
        # that drive them. Each storage cell found is kept with the seed it was first reached from.
        storage, leaves = {}, set()
        seen = set()
        queue = deque(seeds)
        while queue:
            bit, seed = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit[0] == "constant":
                leaves.add("constant")
                continue
            driver = self.netlist.drivers.get(bit)
            if driver is None:
                raise NetlistError("%s has no driver (reached from %s)" % (net_name(bit), seed))
            if driver[0] == "port":
                leaves.add("port " + driver[1])
            elif driver[0] == "alias":
                queue.append((driver[1], seed))
            else:
                index = driver[1]
                cell = self.cell(index)
                if cell["sequential"]:
                    storage.setdefault(index, seed)
                elif not any(direction == "input" for direction in cell["pins"].values()):
                    leaves.add("tie " + self.netlist.instances[index][1])
                else:
                    queue.extend((source, seed) for source in self.inputs(index))
        return storage, leaves

    def root(self, bit):
        # The reset net's name: the first net with a source name behind the reset pin, walking back through
        # the buffers and inverters of the reset tree, or the tree's root
        while True:
            if not re.fullmatch(r"_\d+_|net\d+", bit[0]):
                return net_name(bit)
            driver = self.netlist.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return net_name(bit)
            if driver[0] == "alias":
                bit = driver[1]
                continue
            inputs = self.inputs(driver[1])
            if self.cell(driver[1])["sequential"] or len(inputs) != 1:
                return net_name(bit)
            bit = inputs[0]

    def reset_source(self, index):
        # None when every reset pin of the storage cell is tied, else the reset net's name
        name, cell_name, pins = self.netlist.instances[index]
        for pin in sorted(self.library[cell_name]["resets"]):
            bits = pins.get(pin, [])
            if not bits:
                raise NetlistError("%s: reset pin %s unconnected" % (name, pin))
            storage, leaves = self.fanin([(bit, name) for bit in bits])
            if storage or any(not leaf.startswith(("tie", "constant")) for leaf in leaves):
                return self.root(bits[0])
        return None


# CHECK
def check(netlist, library):
    cones = Cones(netlist, library)
    failures = 0
    for fifo in ALLOWED:
        memory = re.compile(re.escape(fifo) + r"\.memory\[")
        seeds = []
        flops = 0
        for index, (name, cell_name, pins) in enumerate(netlist.instances):
            if not memory.match(name) or not library[cell_name]["sequential"]:
                continue
            if not pins.get("D"):
                raise NetlistError("memory flop %s has no D connection" % name)
            flops += 1
            seeds.extend((bit, name) for bit in pins["D"])
        if flops == 0:
            print("FAIL %s: no memory flops found" % fifo)
            failures += 1
            continue

        storage, leaves = cones.fanin(seeds)
        plain = 0
        allowed = []
        violations = []
        for index, seed in sorted(storage.items(), key=lambda item: netlist.instances[item[0]][0]):
            name, cell_name, pins = netlist.instances[index]
            source = cones.reset_source(index)
            if source is None:
                plain += 1
                continue
            reason = next((why for pattern, why in ALLOWED[fifo] if re.match(pattern, name)), None)
            if reason:
                allowed.append((name, cell_name, source, reason))
            else:
                violations.append((name, cell_name, source, seed))

        print("%s: %d memory flops, %d storage cells in the D fan-in, %d of them without a reset, other sources: %s"
              % (fifo, flops, len(storage), plain, ", ".join(sorted(leaves)) or "none"))
        for name, cell_name, source, reason in allowed:
            print("  allowed %s (%s) reset by %s: %s" % (name, cell_name, source, reason))
        for name, cell_name, source, seed in violations:
            print("FAIL %s: %s (%s) reset by %s drives the D pin of %s" % (fifo, name, cell_name, source, seed))
        failures += len(violations)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    library = {}
    try:
        for path in arguments.liberty:
            read_liberty(path, library)
        netlist = Netlist(arguments.netlist, library)
        print("%s: %d cells in %s" % (arguments.netlist, len(netlist.instances), netlist.top))
        failures = check(netlist, library)
    except (NetlistError, OSError) as error:
        print("FAIL %s" % error)
        return 1
    if failures:
        print("fifo_reset_fanin: FAIL, %d failures" % failures)
        return 1
    print("fifo_reset_fanin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
