#!/usr/bin/env python3
# Worst setup at SS and hold at FF by path class on a signed-off level: scripts/timing_classes.py LEVEL [options]
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "timing_classes.tcl")
CORNERS = [("SS", "max", "setup"), ("FF", "min", "hold")]

FUNCTION = ["register_to_register", "input_to_register", "register_to_output", "input_to_output",
            "into_macros", "out_of_macros"]
SCAN = ["scan_flop_to_flop", "scan_in_port", "scan_out_port"]
LABELS = {
    "register_to_register": "register to register",
    "input_to_register": "input to register",
    "register_to_output": "register to output",
    "input_to_output": "input to output",
    "into_macros": "into the {macros}",
    "out_of_macros": "out of the {macros}",
    "scan_flop_to_flop": "scan link, flop to flop",
    "scan_in_port": "scan link from scan_in",
    "scan_out_port": "scan link to scan_out",
}
MACRO_NAMES = {"fakeram_256x128": "SRAMs", "uac_slice": "partitions"}

# Sign-off's figure and ours are both rounded from the same timer's number.
TOLERANCE_PS = 0.01


def fail(message):
    print(f"timing classes: {message}", file=sys.stderr)
    sys.exit(1)


def libraries(signoff, mode, corner, root):
    """The Liberty files that sign-off read for this mode and corner, moved to where its folders are now."""
    script = os.path.join(signoff, "timing", mode, corner, "sta.tcl")
    if not os.path.isfile(script):
        fail(f"{script} is missing")
    text = open(script).read()
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    recorded_root = re.search(r'^set ::so::root "([^"]*)"$', text, re.M)
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not (here and recorded_root and listed):
        fail(f"{script}: no library list, run folder or root")
    recorded_signoff = here.group(1)
    suffix = f"/timing/{mode}/{corner}"
    if not recorded_signoff.endswith(suffix):
        fail(f"{script}: run folder {recorded_signoff} does not end in {suffix}")
    recorded_signoff = recorded_signoff[: -len(suffix)]
    found = []
    for path in re.findall(r'"([^"]*)"', listed.group(1)):
        if path.startswith(recorded_signoff + "/"):
            path = signoff + path[len(recorded_signoff):]
        elif path.startswith(recorded_root.group(1) + "/"):
            path = root + path[len(recorded_root.group(1)):]
        if not os.path.isfile(path):
            fail(f"{path} is missing (library of {mode} {corner})")
        found.append(path)
    if not found:
        fail(f"{script}: empty library list")
    return found


def session(job):
    with open(job["log"], "w") as log:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", SESSION],
                                    env=job["env"], stdout=log, stderr=subprocess.STDOUT, timeout=job["timeout"])
        except subprocess.TimeoutExpired:
            return f"{job['name']} ran past {job['timeout']} s"
    if result.returncode != 0:
        return f"{job['name']} exited with {result.returncode}, see {job['log']}"
    return None


def read_session(path, name):
    if not os.path.isfile(path):
        fail(f"{name}: {path} was not written")
    figures = {"classes": {}, "macros": [], "endpoints": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        key = fields[0]
        if key == "worst" and len(fields) == 2:
            figures["worst"] = float(fields[1])
        elif key == "class" and len(fields) == 3 and fields[2] == "none":
            figures["classes"][fields[1]] = None
        elif key == "class" and len(fields) == 5:
            figures["classes"][fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif key == "macro" and len(fields) == 3:
            figures["macros"].append(fields[1])
        elif key == "endpoints" and len(fields) == 3:
            figures["endpoints"][fields[1]] = int(fields[2])
        elif key == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ended or "worst" not in figures:
        fail(f"{name}: {path} ends early")
    missing = [key for key in FUNCTION + SCAN if key not in figures["classes"]]
    if missing:
        fail(f"{path}: no figure for {', '.join(missing)}")
    return figures


def signed(value):
    return "none" if value is None else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description="worst slack by path class of one level from its sign-off run")
    parser.add_argument("level", help="uac_slice or uac, or the ECO's uac_slice_eco or uac_eco")
    parser.add_argument("--signoff", help="the level's sign-off folder (build/signoff/LEVEL)")
    parser.add_argument("--config", help="sign-off configuration, for the modes and SDC (signoff/LEVEL.toml)")
    parser.add_argument("--figures", help="sign-off figures to match (SIGNOFF/report.json)")
    parser.add_argument("--root", default=ROOT, help="checkout that the SDC and views are read from")
    parser.add_argument("--run", default="", help="name of the run, for the title")
    parser.add_argument("--out", help="report (build/timing_classes/LEVEL.txt)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    options = parser.parse_args()

    root = os.path.abspath(options.root)
    signoff = os.path.abspath(options.signoff or os.path.join(root, "build", "signoff", options.level))
    config = options.config or os.path.join(root, "signoff", f"{options.level}.toml")
    figures_file = options.figures or os.path.join(signoff, "report.json")
    out = os.path.abspath(options.out or os.path.join(root, "build", "timing_classes", f"{options.level}.txt"))
    work = os.path.join(os.path.dirname(out), options.level)
    os.makedirs(work, exist_ok=True)

    for path in (config, figures_file, os.path.join(signoff, "layout", "final.odb")):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(config, "rb") as file:
        modes = [(mode["name"], mode["sdc"]) for mode in tomllib.load(file).get("mode", [])]
    if not modes:
        fail(f"{config} names no mode")
    report = json.load(open(figures_file))
    if report.get("name") != options.level:
        fail(f"{figures_file} is the report of {report.get('name')}, not {options.level}")
    signed_off = report["figures"]

    jobs = []
    for mode, sdc in modes:
        if len(sdc) != 1:
            fail(f"mode {mode} reads {len(sdc)} SDC files, the session takes one")
        for corner, side, check in CORNERS:
            spef = os.path.join(signoff, "parasitics", f"{corner}.spef")
            if not os.path.isfile(spef):
                fail(f"{spef} is missing")
            libs = os.path.join(work, f"libs_{mode}_{corner}.txt")
            with open(libs, "w") as file:
                file.write("\n".join(libraries(signoff, mode, corner, root)) + "\n")
            name = f"{mode}_{corner}"
            base = os.path.join(work, name)
            for stale in (".tsv", ".rpt"):
                if os.path.exists(base + stale):
                    os.remove(base + stale)
            env = dict(os.environ, CLASSES_SIDE=side, CLASSES_OUT=base, CLASSES_LIBS=libs,
                       CLASSES_ODB=os.path.join(signoff, "layout", "final.odb"), CLASSES_SPEF=spef,
                       CLASSES_ROOT=root, CLASSES_SDC=sdc[0])
            jobs.append({"name": name, "mode": mode, "corner": corner, "check": check, "env": env,
                         "log": base + ".log", "tsv": base + ".tsv", "timeout": options.timeout})

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        errors = [error for error in pool.map(session, jobs) if error]
    if errors:
        fail("; ".join(errors))

    results = {}
    problems = []
    for job in jobs:
        figures = read_session(job["tsv"], job["name"])
        results[job["mode"], job["check"]] = figures
        key = f"{job['check']}_slack_{job['mode']}_{job['corner']}_ns"
        if key not in signed_off:
            problems.append(f"{figures_file} has no {key}")
            continue
        expected = signed_off[key] * 1000
        if abs(figures["worst"] - expected) > TOLERANCE_PS:
            problems.append(f"{job['mode']} {job['check']} at {job['corner']}: this session's worst slack "
                            f"{figures['worst']:+.2f} ps is not sign-off's {expected:+.2f} ps")
        found = [value[0] for value in figures["classes"].values() if value is not None]
        if not found or abs(min(found) - figures["worst"]) > TOLERANCE_PS:
            problems.append(f"{job['mode']} {job['check']} at {job['corner']}: the worst path "
                            f"({figures['worst']:+.2f} ps) is in no class")

    macros = sorted({master for figures in results.values() for master in figures["macros"]})
    macro_name = MACRO_NAMES[macros[0]] if len(macros) == 1 and macros[0] in MACRO_NAMES else "macros"
    label = {key: text.format(macros=macro_name) for key, text in LABELS.items()}
    width = max(len(text) for text in label.values())

    lines = [f"{options.level}: worst slack by path class, setup at SS and hold at FF (ps)",
             f"sign-off run: {signoff}" + (f" ({options.run})" if options.run else ""),
             f"macros: {', '.join(macros) if macros else 'none'}", ""]
    for mode, _ in modes:
        lines.append(f"mode {mode}")
        lines.append(f"  {'class':<{width}}  {'setup SS':>9}  {'hold FF':>9}")
        for key in FUNCTION + SCAN:
            setup = results[mode, "setup"]["classes"][key]
            hold = results[mode, "hold"]["classes"][key]
            lines.append(f"  {label[key]:<{width}}  {signed(setup and setup[0]):>9}  {signed(hold and hold[0]):>9}")
        lines.append(f"  {'all paths':<{width}}  {signed(results[mode, 'setup']['worst']):>9}  "
                     f"{signed(results[mode, 'hold']['worst']):>9}")
        setup_sign_off = signed_off.get(f"setup_slack_{mode}_SS_ns")
        hold_sign_off = signed_off.get(f"hold_slack_{mode}_FF_ns")
        lines.append(f"  {'sign-off':<{width}}  {signed(setup_sign_off and setup_sign_off * 1000):>9}  "
                     f"{signed(hold_sign_off and hold_sign_off * 1000):>9}")
        lines.append("")
    lines.append("Functional classes are true in func and scan links in shift. The other mode's figures are of")
    lines.append("paths that the mode times but does not use.")
    lines.append("")
    for mode, _ in modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            lines.append(f"worst paths, {mode}, {check} at {corner}")
            for key in FUNCTION + SCAN:
                value = results[mode, check]["classes"][key]
                path = "none" if value is None else f"{value[0]:+.2f}  {value[1]} -> {value[2]}"
                lines.append(f"  {label[key]:<{width}}  {path}")
            lines.append("")
    endpoints = results[modes[0][0], "setup"]["endpoints"]
    lines.append("endpoints of " + modes[0][0] + ": " + ", ".join(f"{kind} {count}" for kind, count in endpoints.items()))
    lines.append(f"full paths: {work}/MODE_CORNER.rpt")
    if problems:
        lines.append("")
        lines.extend(f"FAILED: {problem}" for problem in problems)

    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
