#!/usr/bin/env python3
# ECO netlist against the release netlist

import os
import re
import sys
from collections import Counter, deque

SHOWN = 8
ECO_PREFIX = "eco_read_port_"
TAP_PREFIX = "eco_read_port_tap_"
REPAIR_KINDS = (("BUF", "buffer", 0), ("HB", "delay cell", 0), ("INV", "inverter", 1))

# Pin directions are taken from the names of the ASAP7 and register-file pins,
# not a library. A wrong guess leaves a net with no driver or two, which fails
# the read.
OUTPUT_PIN = re.compile(r"^(Y|Q|QN\d*|GCLK|SN|CON|H|L)$|_out$")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")


class Failure(Exception):
    pass


if len(sys.argv) != 4:
    sys.exit("usage: netlist_cone.py RELEASE.v ECO.v OUT_DIR")
release_path, eco_path, out_dir = sys.argv[1:]
lines = []
failures = []


def note(text):
    print(text)
    lines.append(text)


def report(rule, bad, detail):
    if bad:
        detail = "%d, %s" % (len(bad), ", ".join(bad[:SHOWN]))
        failures.append("%s: %s" % (rule, detail))
    note("%-4s %-26s %s" % ("FAIL" if bad else "ok", rule, detail))


# Pins that the ECO moves to its own outputs, by register name without the
# mapping suffix.
def moved_pins():
    pins = []
    for macro in ("u_fetch_buffer.u_rf_lo", "u_fetch_buffer.u_rf_hi"):
        pins += [(macro, "raddr_in[%d]" % bit) for bit in range(6)]
    pins += [("u_instruction_buffer.read_thread_q[%d]" % bit, "D") for bit in range(5)]
    pins += [("u_instruction_buffer.read_word_q[%d]" % bit, "D") for bit in range(2)]
    pins += [("u_instruction_buffer.u_refill_select.after_q[%d]" % bit, "D") for bit in range(1, 32)]
    return pins


def is_output(pin):
    return bool(OUTPUT_PIN.search(pin.split("[")[0]))


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Failure("constant %s with x or z" % text)
    number = int(digits, base)
    size = int(width) if width else max(1, number.bit_length())
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(size))]


class Netlist:

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_bits = []
        self.ranges = {}
        self.cells = {}
        self.masters = {}
        self.aliases = {}
        self.parse(open(path).read())
        self.connect()

    # Read one flat module: declarations, assigns and cell instances.
    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        modules = 0
        ended = False
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise Failure("%s holds more than one module" % self.path)
                self.name = self.take()
                self.skip_to(";")
            elif word == "endmodule":
                ended = True
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure("assign of %d bits to %d in %s" % (len(right), len(left), self.path))
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif re.match(r"[A-Za-z_\\]", word):
                self.instance(word)
            else:
                raise Failure("unexpected '%s' at token %d of %s" % (word, self.position, self.path))
        if modules != 1 or not ended:
            raise Failure("no complete module in %s" % self.path)

    def take(self):
        if self.position >= len(self.tokens):
            raise Failure("%s ends inside a statement" % self.path)
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.take()
        if found != token:
            raise Failure("expected '%s', found '%s' at token %d of %s" % (token, found, self.position, self.path))

    def skip_to(self, token):
        while self.take() != token:
            pass

    def identifier(self):
        word = self.take()
        if not re.match(r"[A-Za-z_\\]", word):
            raise Failure("expected a name, found '%s' at token %d of %s" % (word, self.position, self.path))
        return word

    def bit_range(self):
        self.expect("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.expect("]")
        return high, low

    def declaration(self, kind):
        span = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.ports[name] = kind
                self.port_bits += [(bit, kind) for bit in self.expand(name)]
            if self.take() == ";":
                return

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    # Return the bits of a connection, most significant first.
    def expression(self):
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Failure("unexpected '%s' in a concatenation of %s" % (separator, self.path))
        word = self.take()
        if "'" in word:
            return constant_bits(word)
        if not re.match(r"[A-Za-z_\\]", word):
            raise Failure("unexpected '%s' in a connection of %s" % (word, self.path))
        if self.peek() != "[":
            return self.expand(word)
        high, low = self.bit_range()
        step = -1 if high >= low else 1
        return ["%s[%d]" % (word, index) for index in range(high, low + step, step)]

    def instance(self, master):
        name = self.identifier().lstrip("\\")
        if self.peek() == "#":
            raise Failure("parameters on %s in %s" % (name, self.path))
        if name in self.cells:
            raise Failure("cell %s twice in %s" % (name, self.path))
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            concatenation = self.peek() == "{"
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1 and not concatenation:
                pins[pin] = bits[0]
            elif not bits:
                pins[pin] = None
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.cells[name] = pins
        self.masters[name] = master

    def root(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Failure("assign loop at %s in %s" % (net, self.path))
            seen.add(net)
            net = self.aliases[net]
        return net

    # Find the one driver of every net that is read.
    def connect(self):
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for bit, kind in self.port_bits:
            net = self.root(bit)
            if kind == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            elif kind == "output":
                self.loads.setdefault(net, []).append(("port", bit))
            else:
                raise Failure("inout port %s in %s" % (bit, self.path))
        for name, pins in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.root(net)
                self.pin_net[(name, pin)] = net
                if net.startswith("1'b"):
                    if is_output(pin):
                        raise Failure("constant on output %s/%s in %s" % (name, pin, self.path))
                    continue
                if is_output(pin):
                    self.drivers.setdefault(net, []).append(("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))
        bad = []
        for net in self.loads:
            count = len(self.drivers.get(net, []))
            if count != 1:
                bad.append("%s (%d drivers)" % (net, count))
        bad += ["%s (%d drivers)" % (net, len(found)) for net, found in self.drivers.items()
                if len(found) > 1 and net not in self.loads]
        if bad:
            shown = ", ".join(sorted(bad)[:SHOWN])
            raise Failure("%d nets of %s without exactly one driver: %s" % (len(bad), self.path, shown))

    def driver(self, net):
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("constant", net)
        return self.drivers[net][0]

    def stops(self, name):
        master = self.masters[name]
        return not STANDARD_CELL.search(master) or any(pin in CLOCK_PINS for pin in self.cells[name])


def describe(driver):
    if driver is None:
        return "open"
    if driver[0] == "cell":
        return "%s/%s" % (driver[1], driver[2])
    return "%s %s" % driver


def repair_kind(master):
    for prefix, kind, inverting in REPAIR_KINDS:
        if master.startswith(prefix):
            return kind, inverting
    return None, 0


def find_pins(netlist, wanted):
    by_name = {}
    for name in netlist.cells:
        by_name.setdefault(REGISTER_SUFFIX.sub("", name), []).append(name)
    found = []
    for cell, pin in wanted:
        names = by_name.get(cell, [])
        if len(names) != 1 or pin not in netlist.cells[names[0]]:
            raise Failure("moved pin %s/%s not found once in %s" % (cell, pin, netlist.path))
        found.append((names[0], pin))
    return found


def run():
    # Read both netlists
    note("netlist_cone: reading %s" % release_path)
    release = Netlist(release_path)
    note("netlist_cone: %d cells, %d nets read" % (len(release.cells), len(release.drivers)))
    note("netlist_cone: reading %s" % eco_path)
    eco = Netlist(eco_path)
    note("netlist_cone: %d cells, %d nets read" % (len(eco.cells), len(eco.drivers)))
    if release.name != eco.name or release.port_bits != eco.port_bits:
        raise Failure("module name or ports differ")

    kept = sorted(set(release.cells) & set(eco.cells))
    removed = sorted(set(release.cells) - set(eco.cells))
    added = sorted(set(eco.cells) - set(release.cells))
    moved = find_pins(release, moved_pins())
    if moved != find_pins(eco, moved_pins()):
        raise Failure("moved pins name different cells in the two netlists")
    moved_set = set(moved)
    details = {"removed": [], "added": [], "moved": [], "buffered": [], "failed": []}

    # Sort the added cells
    kinds = Counter()
    kind_of = {}
    stray = []
    for name in added:
        master = eco.masters[name]
        if name.startswith(TAP_PREFIX):
            kind = "ECO tap buffer"
        elif name.startswith(ECO_PREFIX):
            kind = "ECO logic"
        else:
            kind = repair_kind(master)[0]
            if kind is None:
                stray.append("%s (%s)" % (name, master))
                kind = "other"
            else:
                kind = "repair " + kind
        kind_of[name] = kind
        kinds[kind] += 1
        details["added"].append("%-16s %-24s %s" % (kind, master, name))

    # Trace the fan-in cone of the moved pins in the release
    cone = set()
    queue = deque(release.pin_net[pin] for pin in moved if pin in release.pin_net)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        source = release.driver(net)
        if source[0] != "cell" or release.stops(source[1]) or source[1] in cone:
            continue
        cone.add(source[1])
        for pin, input_net in release.cells[source[1]].items():
            if input_net is not None and not is_output(pin):
                queue.append(release.root(input_net))

    # Check the kept and removed cells
    resized = ["%s (%s to %s)" % (name, release.masters[name], eco.masters[name])
               for name in kept if release.masters[name] != eco.masters[name]]
    outside = [name for name in removed if name not in cone]
    removed_kinds = Counter()
    for name in removed:
        kind = repair_kind(release.masters[name])[0] or ("register or macro" if release.stops(name) else "logic")
        removed_kinds[kind] += 1
        place = "cone" if name in cone else "OUTSIDE"
        details["removed"].append("%-10s %-24s %s" % (place, release.masters[name], name))

    # Trace a net back through added repair cells
    def trace(net):
        chain = []
        inverted = 0
        while True:
            source = eco.driver(net)
            if source is None or source[0] != "cell" or kind_of.get(source[1], "").split(" ")[0] != "repair":
                return source, inverted, chain
            name = source[1]
            inputs = [pin for pin in eco.cells[name] if not is_output(pin)]
            if len(inputs) != 1:
                raise Failure("repair cell %s has %d inputs" % (name, len(inputs)))
            inverted ^= repair_kind(eco.masters[name])[1]
            chain.append(name)
            if len(chain) > len(added):
                raise Failure("repair cells in a loop at %s" % name)
            net = eco.pin_net.get((name, inputs[0]))

    # Compare every pin of the kept cells and the output ports
    sinks = [(name, pin) for name in kept for pin in sorted(set(release.cells[name]) | set(eco.cells[name]))]
    sinks += [("port", bit) for bit, kind in release.port_bits if kind == "output"]
    counts = Counter()
    reconnected = []
    eco_driven = []
    moved_wrong = []
    for sink in sinks:
        if sink[0] == "port":
            label = "port %s" % sink[1]
            before = release.driver(release.root(sink[1]))
            after, inverted, chain = trace(eco.root(sink[1]))
        else:
            label = "%s/%s" % sink
            before = release.driver(release.pin_net.get(sink))
            if is_output(sink[1]):
                after, inverted, chain = eco.driver(eco.pin_net.get(sink)), 0, []
            else:
                after, inverted, chain = trace(eco.pin_net.get(sink))
        path = " <- ".join([label] + chain + [describe(after)])
        eco_source = after is not None and after[0] == "cell" and after[1].startswith(ECO_PREFIX)
        if sink in moved_set:
            counts["moved"] += 1
            details["moved"].append(path)
            if not eco_source or after[1].startswith(TAP_PREFIX) or inverted:
                moved_wrong.append(path)
        elif eco_source:
            eco_driven.append(path)
        elif after != before or inverted:
            reconnected.append("%s (release %s)%s" % (path, describe(before), ", inverted" if inverted else ""))
        elif chain:
            counts["behind repair cells"] += 1
            details["buffered"].append(path)
        else:
            counts["unchanged"] += 1

    # Summary
    note("cells in the release %d: %d kept, %d removed (%s), fan-in cone of the moved pins %d" % (
        len(release.cells), len(kept), len(removed),
        ", ".join("%d %s" % (removed_kinds[kind], kind) for kind in sorted(removed_kinds)), len(cone)))
    note("cells added %d: %s" % (len(added), ", ".join("%d %s" % (kinds[kind], kind) for kind in sorted(kinds))))
    note("pins compared %d: %d unchanged, %d behind repair cells, %d moved" % (
        len(sinks), counts["unchanged"], counts["behind repair cells"], counts["moved"]))
    report("kept cells resized", resized, "%d kept cells, same masters" % len(kept))
    report("removed outside the cone", outside, "%d removed, all in the cone" % len(removed))
    report("added cells of other kinds", stray, "only ECO and repair cells")
    report("pins reconnected", reconnected, "none")
    report("pins driven by ECO cells", eco_driven, "only the moved pins")
    report("moved pins not on ECO", moved_wrong, "%d moved pins driven by ECO logic" % len(moved))

    # Collect the failures
    for label, entries in (("resized", resized), ("removed outside the cone", outside), ("other kind", stray),
                           ("reconnected", reconnected), ("driven by ECO", eco_driven), ("moved", moved_wrong)):
        details["failed"] += ["%s: %s" % (label, entry) for entry in entries]
    return details


def write_details(details, verdict):
    path = os.path.join(out_dir, "netlist_cone.txt")
    os.makedirs(out_dir, exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines + [verdict]) + "\n")
        titles = (("failed", "Failures"), ("moved", "Moved pins and their drivers"),
                  ("buffered", "Pins behind repair cells"), ("removed", "Removed cells"), ("added", "Added cells"))
        for key, title in titles:
            out.write("\n%s (%d)\n" % (title, len(details.get(key, []))))
            out.write("".join("  %s\n" % entry for entry in details.get(key, [])))
    print("netlist_cone: details in %s" % path)


details = {}
try:
    details = run()
except Failure as error:
    failures.insert(0, str(error))
except Exception as error:
    failures.insert(0, "%s: %s" % (type(error).__name__, error))
verdict = "netlist_cone: FAIL %s" % "; ".join(failures) if failures else "netlist_cone: PASS"
try:
    write_details(details, verdict)
except OSError as error:
    verdict = "netlist_cone: FAIL cannot write the details: %s" % error
    failures.append(str(error))
print(verdict)
sys.exit(1 if failures else 0)
