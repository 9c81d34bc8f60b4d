#!/usr/bin/env python3
# ============================================================================
# rtl_activity.py
# Activity of a layout's pins from an RTL run
# ============================================================================
"""usage: rtl_activity.py --saif SAIF --def LAYOUT.def --liberty LIB [--liberty LIB ...]
                       --out ACTIVITY.tcl [--scope avs3_itx_tb.dut]
                       [--period-ns 0.941] [--window-ns NS] [--min-match 0.95]
                       [--table FLOPS.tsv]

Reads the simulator's SAIF of the DUT over the power window, the components,
pins and nets of a layout stage and the cell functions of the Liberty files.
Writes set_power_activity lines, in transitions per core_clk period, for

  flops          QN of every flop whose register bit is in the SAIF
  clock gates    GCLK and ENA of the RTL's gates from the SAIF; GCLK of the
                 gates that synthesis inferred from their clock and enable
  SRAMs          every pin but clk
  input ports    every input but the clocks
  logic          every output of a combinational cell, propagated from the
                 above cycle by cycle

Exits 1 when fewer than --min-match of the layout's flops are matched.
"""

import argparse
import gzip
import re
import sys

import numpy

FLOP_CELL = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SRAM_CELL = re.compile(r"^fakeram_\w+$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PORTS = ("core_clk", "cfg_clk")
MAX_INPUTS = 9


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
def saif_tokens(text):
    token = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            token.append(text[index + 1])
            index += 2
            continue
        if char in "()":
            if token:
                yield "".join(token)
                token = []
            yield char
        elif char.isspace():
            if token:
                yield "".join(token)
                token = []
        else:
            token.append(char)
        index += 1
    if token:
        yield "".join(token)


def read_saif(path):
    """Return (duration in ps, {dotted path: (T0, T1, TX, TC)})."""
    with open(path) as handle:
        tokens = list(saif_tokens(handle.read()))
    scale_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    timescale = 1.0
    duration = None
    nets = {}
    scopes = []
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            stack.append(keyword)
            position += 2
            if keyword == "INSTANCE":
                scopes.append(tokens[position])
                position += 1
            elif keyword == "TIMESCALE":
                match = re.match(r"^(\d+)(\w+)?$", tokens[position])
                if match.group(2):
                    unit = match.group(2)
                else:
                    position += 1
                    unit = tokens[position]
                timescale = float(match.group(1)) * scale_ps[unit]
                position += 1
            elif keyword == "DURATION":
                duration = float(tokens[position])
                position += 1
            elif len(stack) >= 2 and stack[-2] in ("NET", "PORT"):
                values = {}
                while tokens[position] == "(":
                    values[tokens[position + 1]] = float(tokens[position + 2])
                    position += 4
                name = ".".join(scopes + [keyword])
                nets[name] = tuple(values.get(field, 0.0) for field in ("T0", "T1", "TX", "TC"))
            continue
        if token == ")":
            if stack.pop() == "INSTANCE":
                scopes.pop()
        position += 1
    if duration is None:
        sys.exit(f"rtl_activity: FAIL no DURATION in {path}")
    return duration * timescale, nets


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def parse_function(text):
    """Liberty function to (Python expression on a dict v, input names)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^']", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(1 ^ {unary()})"
        if token == "(":
            inner = either()
            take()
            result = inner
        elif token in ("0", "1"):
            result = token
        else:
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    return either(), names


LIBERTY_LINE = re.compile(r'^[ \t]*(cell|pin|direction|function)[ \t]*'
                          r'(?:\([ \t]*"?([^\s")]+)"?[ \t]*\)|:[ \t]*"?([^";\n]*)"?)', re.MULTILINE)


def read_liberty(paths):
    """Return {cell: {output pin: (expression, inputs)}} and {cell: {pin: direction}}."""
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_LINE.finditer(text):
            keyword, name, value = match.groups()
            if keyword == "cell" and name:
                cell, pin = name, None
                functions.setdefault(cell, {})
                directions.setdefault(cell, {})
            elif keyword == "pin" and name and cell:
                pin = name
            elif keyword == "direction" and value and cell and pin:
                directions[cell][pin] = value.strip()
            elif keyword == "function" and value is not None and cell and pin:
                functions[cell][pin] = value.strip()
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            if directions[cell].get(pin) == "output":
                compiled[cell][pin] = parse_function(text)
    return compiled, directions


class Tables:
    """Truth and change tables of each cell output, built on first use."""

    def __init__(self, functions):
        self.functions = functions
        self.cache = {}

    def get(self, cell, pin):
        key = (cell, pin)
        if key not in self.cache:
            expression, names = self.functions[cell][pin]
            if len(names) > MAX_INPUTS:
                sys.exit(f"rtl_activity: FAIL {cell}/{pin} has {len(names)} inputs")
            evaluate = eval(f"lambda v: {expression}")
            truth = numpy.array([evaluate({name: (index >> (len(names) - 1 - bit)) & 1
                                           for bit, name in enumerate(names)})
                                 for index in range(1 << len(names))], dtype=float)
            change = (truth[:, None] != truth[None, :]).astype(float)
            self.cache[key] = (names, truth, change)
        return self.cache[key]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def def_unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return ({instance: cell}, {port: direction}, {net: [(instance or PIN, pin)]})."""
    instances = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                instances[def_unescape(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    statement = [def_unescape(words[1])]
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match and statement:
                    ports[statement[0]] = match.group(1)
            elif section == "NETS":
                if words[0] == "-":
                    statement = [def_unescape(words[1]), [], True]
                    nets[statement[0]] = statement[1]
                if statement and statement[2]:
                    head = line.split("+")[0].split(";")[0]
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        statement[1].append((def_unescape(owner), def_unescape(pin)))
                    if "+" in line or ";" in line:
                        statement[2] = False
    return instances, ports, nets


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
def register_bit(instance):
    """RTL name of a flop's register bit: the instance without its suffix."""
    return FLOP_SUFFIX.sub("", instance)


def lookup(nets, scope, name):
    for candidate in (name, re.sub(r"\[0\]$", "", name), name + "[0]"):
        key = f"{scope}.{candidate}"
        if key in nets:
            return nets[key]
    return None


def tcl_name(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def joint(duty, rate):
    """Probabilities of (value, next value) over one core_clk period."""
    duty = min(max(duty, 0.0), 1.0)
    rate = max(min(rate, 2 * duty, 2 * (1 - duty), 1.0), 0.0)
    return numpy.array([[1 - duty - rate / 2, rate / 2], [rate / 2, duty - rate / 2]])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="avs3_itx_tb.dut")
    parser.add_argument("--period-ns", type=float, default=0.941)
    parser.add_argument("--min-match", type=float, default=0.95)
    parser.add_argument("--table")
    parser.add_argument("--window-ns", type=float)
    args = parser.parse_args()

    duration_ps, saif = read_saif(args.saif)
    if not any(key.startswith(args.scope + ".") for key in saif):
        sys.exit(f"rtl_activity: FAIL scope {args.scope} not in {args.saif}")
    instances, ports, nets = read_def(args.def_file)
    functions, directions = read_liberty(args.liberty)
    tables = Tables(functions)
    cycles = duration_ps / (args.period_ns * 1e3)
    if args.window_ns and abs(duration_ps / 1e3 - args.window_ns) > args.period_ns:
        sys.exit(f"rtl_activity: FAIL the SAIF spans {duration_ps / 1e3:.3f} ns, not the window's {args.window_ns:g} ns")

    # Per pin (instance, pin) or port: (duty, transitions a period)
    def from_saif(values, invert=False):
        low, high, unknown, toggles = values
        duty = high / (low + high) if low + high > 0 else 0.5
        return (1.0 - duty if invert else duty), toggles / cycles

    driver_of = {}
    loads_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            cell = instances.get(owner)
            direction = directions.get(cell, {}).get(pin)
            if direction == "output" or (SRAM_CELL.match(cell or "") and pin.startswith("rd_out")):
                driver_of[net] = (owner, pin)
            else:
                loads_of.setdefault(owner, {})[pin] = net

    output_of = {driver: net for net, driver in driver_of.items()}
    values = {}
    lines = []
    table = []

    def annotate(kind, owner, pin, value):
        value = (min(max(value[0], 0.0), 1.0), max(value[1], 0.0))
        target = pin if kind == "input_ports" else f"{owner}/{pin}"
        getter = "get_ports" if kind == "input_ports" else "get_pins"
        lines.append(f"set_power_activity -{kind} [{getter} {{{tcl_name(target)}}}] "
                     f"-activity {value[1]:.6g} -duty {value[0]:.6g}")

    # Clocks
    clock_values = {}
    for clock in CLOCK_PORTS:
        found = lookup(saif, args.scope, clock)
        if found is None:
            sys.exit(f"rtl_activity: FAIL clock {clock} not in {args.saif}")
        clock_values[clock] = from_saif(found)
        print(f"rtl_activity: clock {clock} {clock_values[clock][1]:.4f} transitions a core_clk period, "
              f"duty {clock_values[clock][0]:.4f}")

    # Input ports
    port_count = 0
    for name, direction in ports.items():
        if direction != "INPUT":
            continue
        found = lookup(saif, args.scope, name)
        if found is None:
            sys.exit(f"rtl_activity: FAIL input port {name} not in {args.saif}")
        if name in CLOCK_PORTS:
            values[("PIN", name)] = clock_values[name]
            continue
        values[("PIN", name)] = from_saif(found)
        annotate("input_ports", "PIN", name, values[("PIN", name)])
        port_count += 1

    # Flops
    # The library's flops have QN alone, and synthesis keeps each register's
    # polarity, so QN is the register bit inverted.
    flops = sorted(name for name, cell in instances.items() if FLOP_CELL.match(cell))
    missing = []
    for name in flops:
        found = lookup(saif, args.scope, register_bit(name))
        if found is None:
            missing.append(name)
            continue
        values[(name, "QN")] = from_saif(found, invert=True)
        annotate("pins", name, "QN", values[(name, "QN")])
        table.append((name, instances[name], found[3], values[(name, "QN")][1], values[(name, "QN")][0]))

    matched = len(flops) - len(missing)
    share = matched / len(flops) if flops else 0.0
    print(f"rtl_activity: flops matched {matched} of {len(flops)} ({100 * share:.2f}%)")
    for name in missing[:20]:
        print(f"rtl_activity: unmatched {name}")
    if not flops or share < args.min_match:
        print(f"rtl_activity: FAIL {len(missing)} flops without a register bit, "
              f"match {100 * share:.2f}% under {100 * args.min_match:.0f}%")
        return 1

    # A flop left unmatched takes the mean activity of the matched ones, so
    # that the logic behind it can be propagated.
    mean_rate = sum(values[(name, "QN")][1] for name in flops if name not in missing) / matched
    for name in missing:
        values[(name, "QN")] = (0.5, mean_rate)
        annotate("pins", name, "QN", values[(name, "QN")])

    # SRAM pins
    # The SRAM model drives X on rd_out while ce_in is low, which the
    # sign-off simulator runs in two states as a fixed word. Each such spell
    # is taken to add one transition to every output bit.
    sram_pins = 0
    for name, cell in instances.items():
        if not SRAM_CELL.match(cell):
            continue
        prefix = f"{args.scope}.{name}."
        enable = saif.get(prefix + "ce_in")
        spells = enable[3] / 2 if enable else 0.0
        for key, found in saif.items():
            pin = key[len(prefix):]
            if not key.startswith(prefix) or "." in pin or pin == "clk":
                continue
            duty, rate = from_saif(found)
            if pin.startswith("rd_out") and found[2] > 0:
                rate += spells / cycles
            values[(name, pin)] = (duty, rate)
            annotate("pins", name, pin, (duty, rate))
            sram_pins += 1

    # Clock network
    # Clock nets are walked from the clock ports through buffers, inverters
    # and gates. The gates of the RTL take their SAIF figures, the inferred
    # ones their clock times the duty of their enable. That duty is known
    # only once the logic is propagated, so the walk is made again then.
    rtl_gates = {}
    for name, cell in instances.items():
        wrapper = re.sub(r"\.u_icg$", "", name)
        if GATE_CELL.match(cell) and wrapper != name:
            gclk = lookup(saif, args.scope, f"{wrapper}.gclk")
            enable = lookup(saif, args.scope, f"{wrapper}.en")
            if gclk is not None and enable is not None:
                rtl_gates[name] = (from_saif(gclk), from_saif(enable))

    def walk_clocks(enable_duty):
        found = {}
        gates = []
        for clock in CLOCK_PORTS:
            for net, driver in driver_of.items():
                if driver == ("PIN", clock):
                    found[net] = clock_values[clock]
        pending = list(found)
        while pending:
            net = pending.pop(0)
            for owner, pin in nets[net]:
                cell = instances.get(owner, "")
                if owner == "PIN" or loads_of.get(owner, {}).get(pin) != net:
                    continue
                if GATE_CELL.match(cell) and pin == "CLK":
                    if owner in rtl_gates:
                        value = rtl_gates[owner][0]
                    else:
                        duty = enable_duty(owner)
                        value = (found[net][0] * duty, found[net][1] * duty)
                    gates.append((owner, value))
                    out_net = output_of.get((owner, "GCLK"))
                elif cell in functions and len(functions[cell]) == 1 and not FLOP_CELL.match(cell):
                    out_pin = next(iter(functions[cell]))
                    expression, names = functions[cell][out_pin]
                    if len(names) != 1:
                        continue
                    duty, rate = found[net]
                    value = (1 - duty if "^" in expression else duty, rate)
                    out_net = output_of.get((owner, out_pin))
                else:
                    continue
                if out_net and out_net not in found:
                    found[out_net] = value
                    pending.append(out_net)
        return found, gates

    clock_nets, _ = walk_clocks(lambda owner: 1.0)

    # Logic, in order from the known drivers
    def net_value(net):
        driver = driver_of.get(net)
        if driver is None:
            return (0.0, 0.0)
        if net in clock_nets:
            return clock_nets[net]
        return values.get(driver)

    logic = []
    waiting = {}
    for name, cell in instances.items():
        if FLOP_CELL.match(cell) or GATE_CELL.match(cell) or SRAM_CELL.match(cell):
            continue
        for out_pin in functions.get(cell, {}):
            out_net = output_of.get((name, out_pin))
            if out_net is None or out_net in clock_nets:
                continue
            logic.append((name, cell, out_pin))
    ready = []
    blocked = {}
    for item in logic:
        name, cell, out_pin = item
        inputs = [loads_of.get(name, {}).get(pin) for pin in functions[cell][out_pin][1]]
        unknown = [net for net in inputs if net is not None and net_value(net) is None]
        if unknown:
            blocked[item] = len(unknown)
            for net in unknown:
                waiting.setdefault(net, []).append(item)
        else:
            ready.append(item)
    done = 0
    while ready:
        name, cell, out_pin = ready.pop()
        names, truth, change = tables.get(cell, out_pin)
        state = numpy.ones(1)
        pairs = numpy.ones((1, 1))
        for pin in names:
            net = loads_of.get(name, {}).get(pin)
            duty, rate = net_value(net) if net is not None else (0.0, 0.0)
            size = len(state)
            state = (state[:, None] * numpy.array([1 - duty, duty])[None, :]).reshape(2 * size)
            pairs = (pairs[:, None, :, None] * joint(duty, rate)[None, :, None, :]).reshape(2 * size, 2 * size)
        value = (float(state @ truth), float((pairs * change).sum()))
        values[(name, out_pin)] = value
        annotate("pins", name, out_pin, value)
        done += 1
        out_net = output_of.get((name, out_pin))
        for item in waiting.pop(out_net, []):
            blocked[item] -= 1
            if blocked[item] == 0:
                del blocked[item]
                ready.append(item)
    if blocked:
        print(f"rtl_activity: FAIL {len(blocked)} logic outputs left unresolved, for example "
              f"{next(iter(blocked))[0]}")
        return 1

    # Clock gates
    def enable_duty(owner):
        enable = net_value(loads_of.get(owner, {}).get("ENA"))
        return enable[0] if enable else 0.0

    _, gates = walk_clocks(enable_duty)
    for owner, value in gates:
        annotate("pins", owner, "GCLK", value)
        if owner in rtl_gates:
            annotate("pins", owner, "ENA", rtl_gates[owner][1])
    inferred = len(gates) - len(rtl_gates)

    with open(args.out, "w") as handle:
        handle.write(f"# {args.out}: activity over {duration_ps / 1e3:.3f} ns of the RTL run "
                     f"({cycles:.0f} core_clk periods), written by scripts/rtl_activity.py\n")
        handle.write("\n".join(lines) + "\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("instance\tcell\ttoggles\tactivity\tduty_qn\n")
            for row in table:
                handle.write("%s\t%s\t%d\t%.6g\t%.6g\n" % row)
    print(f"rtl_activity: window {duration_ps / 1e3:.3f} ns, {cycles:.1f} core_clk periods")
    print(f"rtl_activity: clock gates of the RTL {len(rtl_gates)}, inferred by synthesis {inferred}")
    print(f"rtl_activity: SRAM pins {sram_pins}, input ports {port_count}, logic outputs {done}, "
          f"clock nets {len(clock_nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
