import argparse
import os
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Cut windows of a VCD to separate files, keeping one scope.")
    parser.add_argument("--prefix", default="", help="taken off the names of cells directly under the scope")
    parser.add_argument("vcd")
    parser.add_argument("scope", help="dotted path of the kept scope, such as top.bench.dut")
    parser.add_argument("window", nargs="+", help="START_NS:END_NS:FILE")
    return parser.parse_args()


def read_header(handle, root, prefix):
    kept_lines = []
    kept_ids = set()
    stack = []
    timescale = None
    depth = len(root)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = " ".join(words[1:-1])
        elif words[0] == "$scope":
            stack.append(words[2])
            if len(stack) > depth and stack[:depth] == root:
                name = words[2]
                if len(stack) == depth + 1 and prefix and name.startswith(prefix + "_"):
                    name = name[len(prefix):]
                kept_lines.append("  " * (len(stack) - 1) + f"$scope module {name} $end\n")
        elif words[0] == "$upscope":
            if len(stack) > depth and stack[:depth] == root:
                kept_lines.append("  " * (len(stack) - 1) + line.strip() + "\n")
            stack.pop()
        elif words[0] == "$var":
            if len(stack) >= depth and stack[:depth] == root and words[1] in ("wire", "reg"):
                kept_lines.append("  " * len(stack) + line.strip() + "\n")
                kept_ids.add(words[3])
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        sys.exit("the VCD has no timescale")
    match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", timescale)
    if not match:
        sys.exit(f"unknown VCD timescale {timescale}")
    unit_ns = int(match.group(1)) * UNITS[match.group(2)]
    if not kept_ids:
        sys.exit(f"the VCD has no signals under {'.'.join(root)}")
    header = [f"$timescale {timescale} $end\n"]
    for level, name in enumerate(root):
        header.append("  " * level + f"$scope module {name} $end\n")
    header += kept_lines
    for level in reversed(range(depth)):
        header.append("  " * level + "$upscope $end\n")
    header.append("$enddefinitions $end\n")
    return "".join(header), kept_ids, unit_ns


class Window:
    def __init__(self, text, unit_ns):
        start, end, self.path = text.split(":", 2)
        self.start_ns = float(start)
        self.end_ns = float(end)
        self.start = round(self.start_ns / unit_ns)
        self.end = round(self.end_ns / unit_ns)
        if self.end <= self.start:
            sys.exit(f"window {text} ends before it starts")
        self.output = None
        self.done = False

    # every value at the start, so that duty cycles of quiet nets are right
    def open(self, header, values):
        self.output = open(self.path, "w")
        self.output.write(header)
        self.output.write(f"#{self.start}\n$dumpvars\n")
        self.output.writelines(values.values())
        self.output.write("$end\n")

    def close(self):
        self.output.write(f"#{self.end}\n")
        self.output.close()
        self.output = None
        self.done = True


def main():
    arguments = parse_arguments()
    root = arguments.scope.split(".")
    with open(arguments.vcd) as handle:
        header, kept_ids, unit_ns = read_header(handle, root, arguments.prefix)
        windows = sorted((Window(text, unit_ns) for text in arguments.window), key=lambda window: window.start)
        values = {}
        first_time = None
        time = None
        pending = list(windows)
        active = []
        output = None
        for line in handle:
            kind = line[0]
            if kind == "#":
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                    if time > windows[0].start:
                        sys.exit(f"the dump starts at {time * unit_ns:.3f} ns, after the window from "
                                 f"{windows[0].start_ns:.3f} ns")
                for window in list(active):
                    if time >= window.end:
                        window.close()
                        active.remove(window)
                while pending and time >= pending[0].start:
                    window = pending.pop(0)
                    window.open(header, values)
                    active.append(window)
                    if time >= window.end:
                        window.close()
                        active.remove(window)
                for window in active:
                    if time > window.start:
                        window.output.write(line)
                if not pending and not active:
                    break
                output = active[0].output if len(active) == 1 else None
                continue
            if kind == "b" or kind == "r":
                identifier = line[line.index(" ") + 1:-1]
            else:
                identifier = line[1:-1]
            if identifier in kept_ids:
                values[identifier] = line
                if output:
                    output.write(line)
                else:
                    for window in active:
                        window.output.write(line)

    missing = [window for window in windows if not window.done]
    for window in missing:
        if window.output is not None:
            window.output.close()
        print(f"the dump ends before the window from {window.start_ns:.3f} to {window.end_ns:.3f} ns closes")
    if missing:
        sys.exit(1)
    print(f"{arguments.vcd}: {os.path.getsize(arguments.vcd) / 1e6:.1f} MB from {first_time * unit_ns:.3f} ns")
    for window in windows:
        print(f"{window.path}: {window.start_ns:.3f} to {window.end_ns:.3f} ns, "
              f"{os.path.getsize(window.path) / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
