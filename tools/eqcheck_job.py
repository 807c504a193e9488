"""Writes an eqcheck job that proves a layout netlist against the RTL reference."""

import argparse
import pathlib
import re
import shutil


def drop_outputs(text, ports):
    """Turns the named outputs of the netlist into plain wires."""
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*)(\);)", re.S)
        text = header.sub(
            lambda m: m.group(1)
            + ",".join(p for p in m.group(2).split(",") if p.strip() != port)
            + m.group(3),
            text,
            count=1,
        )
        text = re.sub(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
    return text


def add_boxes(stages, boxes):
    """Gives each synthesis stage the black boxes that it uses and does not
    define: a stage takes a macro such as an SRAM as a library cell, which the
    checker refuses beside the reference's box of the same name."""
    if not boxes.exists():
        return
    pattern = re.compile(r"^(?:\(\*[^\n]*\*\)\s*\n)?module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
    blocks = {match.group(1): match.group(0) for match in pattern.finditer(boxes.read_text())}
    for stage in sorted(stages.glob("*.v")):
        text = stage.read_text()
        missing = [name for name in blocks if re.search(rf"^\s*{name}\s", text, re.M)
                   and not re.search(rf"^module\s+{name}\b", text, re.M)]
        if missing:
            stage.write_text(text + "\n" + "\n".join(blocks[name] for name in missing) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--held", default="")
    parser.add_argument("--reset", default="")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--removed", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    removed = args.removed.split()
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(drop_outputs(netlist, removed))
    hints = pathlib.Path(args.hints)
    if not hints.is_dir():
        raise SystemExit(f"eqcheck_job: no synthesis stages in {hints}")
    shutil.copytree(hints, inputs / "stages", dirs_exist_ok=True)
    add_boxes(inputs / "stages", inputs / "reference.v.boxes")

    # an x, an undriven net or a case that names no default in the reference
    # may take any value in the netlist
    loose = {"x", "undriven", "full_case", "parallel_case"}
    found = inputs / "reference.found"
    kinds = {line.split()[0] for line in found.read_text().splitlines() if line.strip()} if found.exists() else set()
    golden_x = "dont_care" if kinds & loose else "free"

    reference = ["in/reference.v"]
    if (inputs / "reference.v.boxes").exists():
        reference.append("in/reference.v.boxes")
    candidate = ["in/netlist.v"] + reference[1:]
    held = dict(pair.split("=") for pair in args.held.split())
    libs = [str(pathlib.Path(lib).resolve()) for lib in args.libs.split()]

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {listing(reference)}",
        f"  - {listing(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listing(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {listing(args.clocks.split())}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    if held:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in held.items()) + "}")
    reset = dict(pair.split("=") for pair in args.reset.split())
    if reset:
        lines.append("reset: {" + ", ".join(f"{k}: {v}" for k, v in reset.items()) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
