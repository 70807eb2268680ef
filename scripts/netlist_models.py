"""Simulation models for a bchd gate netlist, with RVT stand-ins for the other flavours."""

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def netlist_masters(netlist):
    text = Path(netlist).read_text()
    masters = {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS
    if not masters:
        raise SystemExit(f"{netlist}: no cell instances found")
    return masters


def model_ports(paths):
    """Module name to its ordered (direction, port) list, from Verilog model files."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            order = [port.strip() for port in (header or "").split(",") if port.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([\w\s,]+);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            missing = [port for port in order if port not in direction]
            if missing:
                raise SystemExit(f"{path}: module {name} has ports without a direction: {', '.join(missing)}")
            modules[name] = [(direction[port], port) for port in order]
    return modules


def write_flavour_models(netlist, model_files, memory_files, out):
    """Write stand-ins for cells of the LVT and SLVT flavours, which only have RVT models, and return the
    list of model files the netlist needs."""
    masters = netlist_masters(netlist)
    models = model_ports(model_files)
    memories = {name for path in memory_files for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)}
    lines = []
    unknown = []
    for master in sorted(masters):
        if master in models or master in memories:
            continue
        match = re.fullmatch(r"(\w+_ASAP7_75t)_(L|SL)", master)
        twin = f"{match.group(1)}_R" if match else None
        if twin not in models:
            unknown.append(master)
            continue
        ports = models[twin]
        # The flavours differ only in threshold voltage, so the RVT model serves each of them.
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    if unknown:
        raise SystemExit(f"{netlist}: no simulation model for {', '.join(sorted(unknown))}")
    flavours = Path(out) / "flavours.v"
    flavours.write_text("\n".join(lines))
    return [str(Path(path).resolve()) for path in model_files] + [str(flavours.resolve())] + \
        [str(Path(path).resolve()) for path in memory_files]
