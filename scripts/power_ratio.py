#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratio.py  Bit activity from traces, cell models from Liberty
# ----------------------------------------------------------------------------
"""usage: power_ratio.py activity TRACE.vcd START_NS END_NS OUT.tsv
       power_ratio.py models NETLIST.v LIBERTY... OUT.v
"""

import gzip
import re
import sys

import numpy

SCOPE = ("power_harness", "bench", "dut")


def read_header(trace):
    """Map each identifier code to the names of the bits it carries."""
    scopes = []
    codes = {}
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == b"$scope":
            scopes.append(words[2].decode())
        elif words[0] == b"$upscope":
            scopes.pop()
        elif words[0] == b"$var":
            if tuple(scopes[:len(SCOPE)]) != SCOPE or words[1] == b"real":
                continue
            width = int(words[2])
            path = "/".join(scopes[len(SCOPE):] + [words[4].decode()])
            if words[5] == b"$end":
                names = [path]
            else:
                msb, lsb = (int(bound) for bound in words[5].decode().strip("[]").split(":"))
                step = -1 if msb >= lsb else 1
                names = [f"{path}[{msb + step * offset}]" for offset in range(width)]
            codes.setdefault(words[3], []).append(names)
        elif words[0] == b"$enddefinitions":
            return codes
    raise SystemExit("power_ratio.py: the trace has no end of definitions")


def activity(trace_name, start_ns, end_ns, out_name):
    """One line per bit below the design: path, transitions per ns, duty."""
    start = round(float(start_ns) * 1000)
    end = round(float(end_ns) * 1000)
    if end <= start:
        raise SystemExit(f"power_ratio.py: empty window {start_ns} to {end_ns} ns")

    with open(trace_name, "rb") as trace:
        codes = read_header(trace)

        # Single bits are counted as the trace streams by: value, time of
        # the last change, high time and transitions. Vectors keep their
        # changes and are counted column by column at the end.
        scalars = {code: [0, start, 0, 0] for code, groups in codes.items() if len(groups[0]) == 1}
        vectors = {code: [b"0", []] for code in codes if code not in scalars}
        now = 0

        # Times are in ps. Changes at the window's first edge count and
        # those at its last edge do not, so both edges bound whole cycles.
        for raw in trace:
            head = raw[:1]
            if head == b"#":
                now = int(raw[1:])
                if now >= end:
                    break
            elif head in (b"b", b"B"):
                bits, code = raw[1:].split()
                vector = vectors.get(code)
                if vector is None:
                    continue
                if now < start:
                    vector[0] = bits
                else:
                    vector[1].append((now, bits))
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                state = scalars.get(raw[1:].rstrip())
                if state is None:
                    continue
                bit = 1 if head == b"1" else 0
                if now >= start:
                    state[2] += state[0] * (now - state[1])
                    state[3] += state[0] != bit
                    state[1] = now
                state[0] = bit

    if now < end:
        raise SystemExit(f"power_ratio.py: the trace ends at {now} ps, before {end} ps")

    duration = end - start
    with open(out_name, "w") as out:
        for code, groups in codes.items():
            if code in scalars:
                value, since, high, toggles = scalars[code]
                high += value * (end - since)
                density = [toggles * 1000.0 / duration]
                duty = [high / duration]
            else:
                before, changes = vectors[code]
                width = len(groups[0])
                times = [start] + [time for time, _ in changes] + [end]
                values = [before] + [bits for _, bits in changes]
                padded = b"".join(bits.rjust(width, b"0") for bits in values)
                matrix = (numpy.frombuffer(padded, dtype=numpy.uint8) == ord("1")).reshape(-1, width)
                spans = numpy.diff(numpy.array(times, dtype=numpy.int64))
                density = numpy.count_nonzero(numpy.diff(matrix, axis=0), axis=0) * 1000.0 / duration
                duty = (spans @ matrix) / duration
            for names in groups:
                for bit, name in enumerate(names):
                    out.write(f"{name}\t{density[bit]:.6g}\t{duty[bit]:.6g}\n")


def expression(text):
    """A Liberty function in Verilog."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_model(name, body):
    """One cell's module, or None for a cell the netlist cannot hold."""
    pins = []
    for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
        direction = re.search(r"direction : (\w+);", pin.group(2)).group(1)
        function = re.search(r"\n      (?:state_)?function : \"([^\"]*)\";", pin.group(2))
        if direction in ("input", "output"):
            pins.append((pin.group(1), direction, function and function.group(1)))
    ports = ", ".join(f"{direction} {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]

    # State starts as in the RTL simulation, every register at 0, so an
    # inverted state variable (IQN) starts at 1.
    storage = re.search(r"\n    (ff|latch) \((\w+),(\w+)\) \{(.*?)\n    \}", body, re.S)
    if storage:
        kind, state, inverse, group = storage.groups()
        field = dict(re.findall(r"(\w+) : \"([^\"]*)\";", group))
        if "clear" in field or "preset" in field:
            return None
        lines.append(f"  reg {state} = 1'b{int(state.endswith('N'))};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = field["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(field['next_state'])};")
        else:
            lines.append(f"  always_latch if ({expression(field['enable'])}) {state} = {expression(field['data_in'])};")
    elif "clock_gating_integrated_cell : latch_posedge" in body:
        enables = [pin for pin, direction, _ in pins if direction == "input" and pin != "CLK"]
        lines.append("  reg IQ = 1'b0;")
        lines.append(f"  always_latch if (!CLK) IQ = {' | '.join(enables)};")
    elif "statetable" in body:
        return None
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                return None
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def models(netlist_name, liberty_names, out_name):
    """Zero-delay models of the kit cells that the netlist uses."""
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((\s*\);)?", re.M)
    with open(netlist_name) as netlist:
        found = instance.findall(netlist.read())
    used = {name for name, _ in found} - {"module"}
    pinless = {name for name, empty in found if empty}
    written = {}
    for liberty_name in liberty_names:
        opener = gzip.open if liberty_name.endswith(".gz") else open
        with opener(liberty_name, "rt") as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n  cell \((\w+)\) \{", text)]
        for number, (offset, name) in enumerate(starts):
            if name in used and name not in written:
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                model = cell_model(name, text[offset:end])
                if model is None:
                    raise SystemExit(f"power_ratio.py: no model for {name}")
                written[name] = model
    with open(out_name, "w") as out:
        # Cell internals stay out of the trace, which holds the nets alone.
        out.write("/*verilator tracing_off*/\n")
        out.writelines(written[name] for name in sorted(written))
        # Taps have no Liberty view and no pins. Macros have models of
        # their own.
        for name in sorted(pinless - set(written)):
            out.write(f"module {name} ();\nendmodule\n")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "activity":
        activity(*sys.argv[2:6])
    elif len(sys.argv) >= 5 and sys.argv[1] == "models":
        models(sys.argv[2], sys.argv[3:-1], sys.argv[-1])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
