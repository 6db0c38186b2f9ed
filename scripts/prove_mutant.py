#!/usr/bin/env python3
"""Proves a patched copy of the RTL equivalent to the RTL at the ports of one module (see its case file).

A case with a lemma is proved in two steps. The lemma's assertions are first proved on the RTL alone, in the case's
environment; the miter then takes them as assumptions on its first copy, the RTL, which with the environment forms a
closed system that the patched copy never drives."""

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


def side_script(case, side, files, exposed=()):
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
    lines += [expose(name) for name in exposed]
    lines += ["opt_clean", f"rename {top} {side}", f"design -stash {side}"]
    return lines


def expose(name):
    return "expose w:" + re.sub(r"[\[\]]", "?", name)


def lemma_signals(case):
    """Signals of the case's top that the lemma reads, by their names in the RTL."""
    return list(case["lemma"]["connect"].values()) if case.get("lemma") else []


def finish_model(case, lines, build, name, free_init=True):
    """Clock conversion, initial values and the written model, common to the miter and the lemma's model."""
    if case.get("clocks", 1) > 1:
        lines.append("clk2fflogic")
    lines.append("setundef -zero -init")
    # A register that the patch leaves without reset starts from any value in the patched copy
    for register in case.get("free_init", []) if free_init else []:
        wire = "w:" + re.sub(r"[\[\]]", "?", register) + "_gate"
        lines += [f"select -assert-count 1 {wire}", f"setattr -unset init {wire}"]
    lines += ["setundef -zero", "opt_clean", f"write_json {name}.json", f"write_rtlil {name}.il"]
    (build / f"{name}.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], build / f"{name}.out", build) != 0:
        sys.exit(f"prove: the model {name} was not built, see {build / (name + '.log')}")
    return json.loads((build / f"{name}.json").read_text())["modules"]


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
    # Inner signals that the environment or the lemma reads become outputs of the miter
    inner = [name for name in case.get("environment", {}).get("connect", {}).values() if not name.isidentifier()
             or name.endswith(("_gold", "_gate"))]
    inner += [f"{name}_gold" for name in lemma_signals(case)]
    lines += [expose(name) for name in inner]
    # Modules of the RTL that the environment instantiates, as a single copy
    for module in case.get("context", []):
        lines.append(f"design -copy-from context_{module} -as {module} {module}")
    module = finish_model(case, lines, build, "miter")["miter"]

    # Every output, the inputs of the cut instances included, must be compared with its twin in the other copy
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


def write_lemma_model(case, build, files):
    """The RTL alone, with the signals that the lemma reads as outputs and the environment's modules beside it."""
    lines = side_script(case, "gold", files, exposed=lemma_signals(case))
    for module in case.get("context", []):
        lines += context_script(module, files)
    lines += ["design -copy-from gold -as gold gold", "hierarchy -top gold", "select -assert-none gold/t:$dlatch"]
    for module in case.get("context", []):
        lines.append(f"design -copy-from context_{module} -as {module} {module}")
    return finish_model(case, lines, build, "lemma_model", free_init=False)["gold"]["ports"]


def read_module(build, path, module):
    """Ports of a module of the case's Verilog files, copied into the proof's folder."""
    shutil.copy(path, build / path.name)
    script = f"read_verilog -formal {path.name}; proc; write_json {path.stem}.json"
    if run(["yosys", "-q", "-p", script], build / f"{path.stem}.log", build) != 0:
        sys.exit(f"prove: {path.relative_to(ROOT)} was not read, see {build / (path.stem + '.log')}")
    modules = json.loads((build / f"{path.stem}.json").read_text())["modules"]
    if module not in modules:
        sys.exit(f"prove: {path.relative_to(ROOT)} has no module {module}")
    return modules[module]["ports"]


def write_top(case, build, ports, model, top_file):
    """A top that holds the model (the miter, or the RTL alone for the lemma), the case's environment (assumptions,
    inner checks and shared modules) and the lemma. The model's signal names are those of the miter; on the RTL alone,
    a signal of the first copy drops its suffix, and one of the patched copy can't be read."""

    def signal_name(name):
        if model == "miter":
            return name
        if name.endswith("_gate"):
            sys.exit(f"prove: the lemma's model has no patched copy, so {name} can't be read")
        return name[:-len("_gold")] if name.endswith("_gold") else name

    def width(bits):
        return f"[{bits - 1}:0] " if bits > 1 else ""

    instances = []
    if case.get("environment"):
        environment = case["environment"]
        instances.append((environment["module"], "u_environment",
                          read_module(build, ROOT / environment["file"], environment["module"]),
                          {port: signal_name(name) for port, name in environment.get("connect", {}).items()}))
    if case.get("lemma"):
        lemma = case["lemma"]
        suffix = "_gold" if model == "miter" else ""
        instances.append((lemma["module"], "u_lemma", read_module(build, ROOT / lemma["file"], lemma["module"]),
                          {port: name + suffix for port, name in lemma["connect"].items()}))

    # A model input that an instance drives, and a model output that one reads, become wires
    driven = {}
    for _, _, module_ports, connect in instances:
        for port, info in module_ports.items():
            if info["direction"] == "output" and port in connect:
                driven[connect[port]] = port
    top_inputs = []
    wires = []
    model_connections = []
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
        model_connections.append(f"    .{escape(name)} ({signal_of[name]})")
    text_instances = []
    for module, instance, module_ports, connect in instances:
        connections = []
        for port, info in module_ports.items():
            if port in connect:
                if connect[port] not in ports:
                    sys.exit(f"prove: {instance}'s {port} names {connect[port]}, which the model does not have")
                connections.append(f"    .{port} ({signal_of[connect[port]]})")
            elif info["direction"] == "input":
                top_inputs.append(f"  input {width(len(info['bits']))}{instance}_{port}")
                connections.append(f"    .{port} ({instance}_{port})")
            else:
                sys.exit(f"prove: {instance}'s output {port} drives nothing")
        text_instances.append(f"  {module} {instance} (\n" + ",\n".join(connections) + "\n  );\n")
    text = ("module proof_top (\n" + ",\n".join(top_inputs) + "\n);\n\n" + "\n".join(wires) + "\n\n"
            f"  {model} u_model (\n" + ",\n".join(model_connections) + "\n  );\n\n"
            + "\n".join(text_instances) + "\nendmodule\n")
    (build / top_file).write_text(text)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_sby(case, build, step, model_file, top_file, engine, lemma_as):
    """A proof of the model with the environment and the lemma, whose assertions are proved ("assert") or assumed."""
    reads = [f"read_rtlil {model_file}"]
    files = [model_file]
    top = model_file.rsplit(".", 1)[0] if not (case.get("environment") or case.get("lemma")) else "proof_top"
    for key in ("environment", "lemma"):
        if case.get(key):
            path = ROOT / case[key]["file"]
            reads.append(f"read_verilog -formal {path.name}")
            if key == "lemma" and lemma_as == "assume":
                reads.append(f"chformal -assert2assume {case[key]['module']}")
            files.append(path.name)
    if top == "proof_top":
        reads.append(f"read_verilog -formal {top_file}")
        files.append(top_file)
    options = ["mode prove", f"depth {case.get('depth', 10)}"]
    if case.get("clocks", 1) > 1:
        options.append("multiclock on")
    text = ("[options]\n" + "\n".join(options) + "\n\n[engines]\n" + engine + "\n\n"
            "[script]\n" + "\n".join(reads) + f"\nprep -top {top}\n\n[files]\n" + "\n".join(files) + "\n")
    (build / f"{step}.sby").write_text(text)


def prove(build, step, timeout):
    """Runs one proof; its verdict is "pass", "fail" or "undecided", and anything but sby's last line is no verdict."""
    log_file = build / f"{step}_sby.log"
    try:
        run(["sby", "-f", f"{step}.sby"], log_file, build, timeout=max(timeout, 1))
    except subprocess.TimeoutExpired:
        pass
    log = log_file.read_text() if log_file.exists() else ""
    if re.search(r"DONE \(PASS, rc=0\)", log):
        return "pass"
    if re.search(r"DONE \(FAIL, rc=2\)", log):
        return "fail"
    return "undecided"


def describe(engine, case):
    return engine + (f", depth {case.get('depth', 10)}" if engine.startswith("smtbmc") else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the whole case, both steps together")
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
    engine = case.get("engine", "smtbmc z3")
    steps = []

    # The lemma on the RTL alone; the miter may assume it only once it is proved
    status = None
    if case.get("lemma"):
        lemma_engine = case["lemma"].get("engine", engine)
        ports = write_lemma_model(case, build, files)
        write_top(case, build, ports, "gold", "lemma_top.v")
        write_sby(case, build, "lemma", "lemma_model.il", "lemma_top.v", lemma_engine, "assert")
        lemma_start = time.monotonic()
        verdict = prove(build, "lemma", arguments.timeout - (lemma_start - start))
        steps.append(f"lemma {case['lemma']['module']} {verdict.replace('pass', 'proved').replace('fail', 'refuted')}"
                     f" by {describe(lemma_engine, case)} in {time.monotonic() - lemma_start:.0f} s")
        if verdict == "fail":
            status = "lemma refuted"
        elif verdict == "undecided":
            status = "undecided"
            log = build / "lemma_sby.log"

    if status is None:
        ports = write_miter(case, build, files)
        write_top(case, build, ports, "miter", "proof_top.v")
        write_sby(case, build, "proof", "miter.il", "proof_top.v", engine, "assume")
        verdict = prove(build, "proof", arguments.timeout - (time.monotonic() - start))
        status = {"pass": "equivalent", "fail": "different", "undecided": "undecided"}[verdict]
        log = build / "proof_sby.log"
        steps.insert(0, describe(engine, case) + (", lemma assumed" if case.get("lemma") else ""))
    seconds = time.monotonic() - start

    print(f"{name}: {status} ({', '.join(changed)}; {case['top']}; {'; '.join(steps)}; {seconds:.0f} s), "
          f"expected {case['expect']}")
    if status == "undecided":
        print(f"{name}: no verdict, see {log}")
        return 2
    return 0 if status == case["expect"] else 1


if __name__ == "__main__":
    sys.exit(main())
