import argparse
import re
import shutil
from pathlib import Path


def without_port(text, top, port):
    """The netlist with the top module's output port turned into a plain wire."""
    header = re.compile(rf"module\s+{re.escape(top)}\s*\((.*?)\);", re.S)
    found = header.search(text)
    if not found:
        raise SystemExit(f"module {top} not found in the netlist")
    ports = found.group(1)
    if re.search(rf"\boutput\b[^,;]*\b{port}\b", ports):
        raise SystemExit(f"module {top} declares its ports in the header; only the other style is handled")
    kept = [name for name in (part.strip() for part in ports.split(",")) if name and not re.fullmatch(rf"\\?{port}", name)]
    if len(kept) == len([part for part in ports.split(",") if part.strip()]):
        raise SystemExit(f"module {top} has no port {port}")
    body_start = found.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    body, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", body, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port} in module {top}")
    return text[:found.start()] + f"module {top} (" + ", ".join(kept) + ");" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--resets", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_port(netlist, args.top, "scan_out"))
    hints = []
    if args.stages and Path(args.stages).is_dir():
        shutil.copytree(Path(args.stages).resolve(), inputs / "stages")
        hints = ["in/stages"]
    clocks = args.clocks.split()
    resets = args.resets.split()
    # An x of the RTL (such as a read past an array's end) may take any value in the netlist.
    findings = (inputs / "ref.findings").read_text().split("\n")
    unknowns = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]
    libs = [str(Path(lib).resolve()) for lib in args.libs.split()]

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: " + ("dont_care" if unknowns else "free"),
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        "reset: {" + ", ".join(f"{reset}: 0" for reset in resets) + "}",
        "reset_cycles: 8",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    # Several clocks: the pulse guard is off, so crossings rest on the sign-off crossing check.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


main()
