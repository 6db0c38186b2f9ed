#!/usr/bin/env python3
"""Proves a patched copy of the RTL equivalent to the RTL at the ports of one module (see its case file)."""

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ROOT / "scripts" / "prove_cells.v"


def run(command, log, cwd, timeout=None):
    # The solvers run below sby in a session of their own, so that a time-out ends all of them
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise


def prepare_copies(case, build, sources):
    design = json.loads((sources / "design.json").read_text())
    for side in ("gold", "gate"):
        shutil.rmtree(build / side, ignore_errors=True)
        (build / side / "rtl").mkdir(parents=True)
        for name in design["files"]:
            shutil.copy(sources / name, build / side / name)
    patch = ROOT / case["patch"]
    if run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "-i", str(patch)], build / "patch.log", build / "gate") != 0:
        sys.exit(f"prove: {case['patch']} does not apply to the RTL, see {build / 'patch.log'}")
    changed = [name for name in design["files"]
               if (build / "gold" / name).read_bytes() != (build / "gate" / name).read_bytes()]
    if not changed:
        sys.exit(f"prove: {case['patch']} changes nothing")
    return design["files"], changed


def side_script(case, side, files):
    top = case["top"]
    sources = " ".join(f"{side}/{name}" for name in files)
    lines = [
        f"read_verilog {CELLS}",
        f"read_slang --keep-hierarchy --ignore-assertions {sources} --top {top}",
        f"hierarchy -top {top}",
    ]
    if case.get("cut"):
        lines.append("blackbox " + " ".join(f"{name}$*" for name in case["cut"]))
    # Memories become registers first, so that a gate in front of one is removed like any other
    lines += ["proc", "chformal -remove", "flatten", "memory_map", "formalff -declockgate"]
    if case.get("cut"):
        lines.append("expose -evert " + " ".join(f"t:{name}$*" for name in case["cut"]))
    for port, value in case.get("hold", {}).items():
        lines += [f"delete -port {top}/{port}", f"connect -set {port} 1'b{value}"]
    lines += ["opt_clean", f"rename {top} {side}", f"design -stash {side}"]
    return lines


def context_script(module, files):
    sources = " ".join(f"gold/{name}" for name in files)
    return [
        f"read_verilog {CELLS}",
        f"read_slang --keep-hierarchy --ignore-assertions {sources} --top {module}",
        f"hierarchy -top {module}",
        "proc", "chformal -remove", "flatten", "memory_map", "formalff -declockgate", "opt_clean",
        f"design -stash context_{module}",
    ]


def write_miter(case, build, files):
    blacklist = build / "unmatched.txt"
    blacklist.write_text("".join(f"{name}\n" for name in case.get("unmatched", [])))
    lines = side_script(case, "gold", files) + side_script(case, "gate", files)
    for module in case.get("context", []):
        lines += context_script(module, files)
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"equiv_make -make_assert -blacklist {blacklist.name} gold gate miter",
        "hierarchy -top miter",
        "select -assert-none miter/t:$dlatch",
    ]
    # Inner signals that the environment reads become outputs of the miter
    inner = [name for name in case.get("environment", {}).get("connect", {}).values() if not name.isidentifier()
             or name.endswith(("_gold", "_gate"))]
    for name in inner:
        lines.append("expose w:" + re.sub(r"[\[\]]", "?", name))
    # Modules of the RTL that the environment instantiates, as a single copy
    for module in case.get("context", []):
        lines.append(f"design -copy-from context_{module} -as {module} {module}")
    if case.get("clocks", 1) > 1:
        lines.append("clk2fflogic")
    lines.append("setundef -zero -init")
    # A register that the patch leaves without reset starts from any value in the patched copy
    for name in case.get("free_init", []):
        wire = "w:" + re.sub(r"[\[\]]", "?", name) + "_gate"
        lines += [f"select -assert-count 1 {wire}", f"setattr -unset init {wire}"]
    lines += ["setundef -zero", "opt_clean", "write_json miter.json", "write_rtlil miter.il"]
    (build / "miter.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], build / "miter.out", build) != 0:
        sys.exit(f"prove: the miter was not built, see {build / 'miter.log'}")

    # Every output, the inputs of the cut instances included, must be compared with its twin in the other copy
    module = json.loads((build / "miter.json").read_text())["modules"]["miter"]
    ports = module["ports"]
    compared = set()
    for cell in module["cells"].values():
        if cell["type"] == "$eqx":
            compared.update(cell["connections"]["B"])
    for name, port in ports.items():
        if port["direction"] != "output" or name in inner:
            continue
        twin = module["netnames"].get(f"{name}_gate")
        if twin is None or not set(twin["bits"]) <= compared:
            sys.exit(f"prove: the output {name} is not compared between the copies")
    return ports


def write_environment(case, build, ports):
    """A top that holds the miter and the case's environment: assumptions, inner checks and shared modules."""
    environment = ROOT / case["environment"]["file"]
    shutil.copy(environment, build / environment.name)
    script = f"read_verilog -formal {environment.name}; proc; write_json environment.json"
    if run(["yosys", "-q", "-p", script], build / "environment.log", build) != 0:
        sys.exit(f"prove: {case['environment']['file']} was not read, see {build / 'environment.log'}")
    module = json.loads((build / "environment.json").read_text())["modules"][case["environment"]["module"]]
    connect = case["environment"].get("connect", {})

    def width(bits):
        return f"[{bits - 1}:0] " if bits > 1 else ""

    # A miter input that the environment drives, and a miter output that it reads, become wires
    driven = {connect[port]: port for port, info in module["ports"].items()
              if info["direction"] == "output" and port in connect}
    top_inputs = []
    wires = []
    miter_connections = []
    signal_of = {}
    for index, name in enumerate(sorted(ports)):
        direction = ports[name]["direction"]
        bits = len(ports[name]["bits"])
        if direction == "input" and name not in driven:
            signal_of[name] = escape(name)
            top_inputs.append(f"  input {width(bits)}{escape(name)}")
        else:
            signal_of[name] = f"signal_{index}"
            wires.append(f"  wire {width(bits)}signal_{index};")
        miter_connections.append(f"    .{escape(name)} ({signal_of[name]})")
    environment_connections = []
    for port, info in module["ports"].items():
        if port in connect:
            if connect[port] not in ports:
                sys.exit(f"prove: the environment's {port} names {connect[port]}, which the miter does not have")
            environment_connections.append(f"    .{port} ({signal_of[connect[port]]})")
        elif info["direction"] == "input":
            top_inputs.append(f"  input {width(len(info['bits']))}environment_{port}")
            environment_connections.append(f"    .{port} (environment_{port})")
        else:
            sys.exit(f"prove: the environment's output {port} drives nothing")
    text = ("module proof_top (\n" + ",\n".join(top_inputs) + "\n);\n\n" + "\n".join(wires) + "\n\n"
            "  miter u_miter (\n" + ",\n".join(miter_connections) + "\n  );\n\n"
            f"  {case['environment']['module']} u_environment (\n" + ",\n".join(environment_connections)
            + "\n  );\n\nendmodule\n")
    (build / "proof_top.v").write_text(text)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_sby(case, build):
    top = "miter"
    reads = ["read_rtlil miter.il"]
    files = ["miter.il"]
    if case.get("environment"):
        environment = ROOT / case["environment"]["file"]
        reads += [f"read_verilog -formal {environment.name}", "read_verilog -formal proof_top.v"]
        files += [environment.name, "proof_top.v"]
        top = "proof_top"
    options = ["mode prove", f"depth {case.get('depth', 10)}"]
    if case.get("clocks", 1) > 1:
        options.append("multiclock on")
    text = ("[options]\n" + "\n".join(options) + "\n\n[engines]\n" + case.get("engine", "smtbmc z3") + "\n\n"
            "[script]\n" + "\n".join(reads) + f"\nprep -top {top}\n\n[files]\n" + "\n".join(files) + "\n")
    (build / "proof.sby").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sources", default=str(ROOT), help="folder of the design description and its RTL")
    arguments = parser.parse_args()

    case_file = pathlib.Path(arguments.case)
    case = json.loads(case_file.read_text())
    name = case_file.stem
    build = pathlib.Path(arguments.build).resolve() / name
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    start = time.monotonic()
    files, changed = prepare_copies(case, build, pathlib.Path(arguments.sources).resolve())
    ports = write_miter(case, build, files)
    if case.get("environment"):
        write_environment(case, build, ports)
    write_sby(case, build)
    try:
        run(["sby", "-f", "proof.sby"], build / "sby.log", build, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        pass
    seconds = time.monotonic() - start

    # sby prints DONE (PASS ...) or DONE (FAIL ...) last; anything else is no verdict
    status = "undecided"
    log = (build / "sby.log").read_text() if (build / "sby.log").exists() else ""
    if re.search(r"DONE \(PASS, rc=0\)", log):
        status = "equivalent"
    elif re.search(r"DONE \(FAIL, rc=2\)", log):
        status = "different"
    engine = case.get("engine", "smtbmc z3")
    if engine.startswith("smtbmc"):
        engine += f", depth {case.get('depth', 10)}"
    print(f"{name}: {status} ({', '.join(changed)}; {case['top']}; {engine}; {seconds:.0f} s), "
          f"expected {case['expect']}")
    if status == "undecided":
        print(f"{name}: no verdict, see {build / 'sby.log'}")
        return 2
    return 0 if status == case["expect"] else 1


if __name__ == "__main__":
    sys.exit(main())
