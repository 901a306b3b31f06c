#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "sim/lockstep"
CELL_MODELS = [ROOT / "sim/asap7_cells.v", ROOT / "macros/fakeregfile_32x46.v"]
RELEASE_COMMIT = "562e883"
PREFIX = "r11_"
JOBS = 4

EXIT_DIFFERENCE = 1

# STATES TO REACH
# Summed over a run of every mix, each must be above zero, and some cycle must issue on all eight ports.
# Every release 1.1 state counter (state_*) is a goal as well.
GOALS = ["packets_least_loaded", "packets_alternating", "packets_first_only", "packets_second_only",
         "packets_small_limits", "packets_large_limits", "withdrawn_groups", "dropped", "issues_in_reset",
         "late_wakeups", "kills_with_readers", "kill_cycle_wakeups", "notices_in_reset", "resets_mid_traffic",
         "transfers_at_reset_end", "offered_in_reset"]

# MUTANTS
# Each replaces one exact line of the working tree's RTL in the build folder's copy.
MUTANTS = {
    "dispatch_kill_loses": (
        "rtl/dispatch_source_snoop.sv",
        "assign ready = (stored_ready || (|wake_match)) && !kill_match;",
        "assign ready = (stored_ready && !kill_match) || (|wake_match);",
    ),
    "queue2_kill_loses": (
        "rtl/issue_queue.sv",
        "assign ready_now[k] = (ready[k] || (|wake_match)) && !kill_hit[k];",
        "assign ready_now[k] = (QUEUE == 2) ? ((ready[k] && !kill_hit[k]) || (|wake_match))"
        " : ((ready[k] || (|wake_match)) && !kill_hit[k]);",
    ),
    "queue0_incoming_kill_lost": (
        "rtl/issue_queue.sv",
        "assign incoming_kill_match = kill_valid && (kill_tag == transport_uop.sources[k].tag);",
        "assign incoming_kill_match = (QUEUE == 0 && k == 1) ? 1'b0"
        " : kill_valid && (kill_tag == transport_uop.sources[k].tag);",
    ),
    "queue1_age_inverted": (
        "rtl/issue_queue.sv",
        "&& !(|(eligible[0] & operands_ready & older_row & ~SELF));",
        "&& !(|(eligible[0] & operands_ready & (QUEUE == 1 ? ~older_row : older_row) & ~SELF));",
    ),
    "notice_slot_early": (
        "rtl/resource_calendar.sv",
        "second_next[r-SHORTEST] = 1'b1;",
        "second_next[r-SHORTEST-1] = 1'b1;",
    ),
    "reset_hold_short": (
        "rtl/resource_calendar.sv",
        "busy_count <= NOTICE_BITS'(RESET_HOLD_CYCLES - 1);",
        "busy_count <= NOTICE_BITS'(RESET_HOLD_CYCLES - 2);",
    ),
    "class_buffer_overfill": (
        "rtl/dispatch.sv",
        "localparam int READY_BACKLOG = CLASS_BUFFER_DEPTH - SLOTS;",
        "localparam int READY_BACKLOG = CLASS_BUFFER_DEPTH - SLOTS + 1;",
    ),
    "steer_tie_second": (
        "rtl/dispatch_steer.sv",
        "assign first_not_above = count[0] <= count[1];",
        "assign first_not_above = count[0] < count[1];",
    ),
}


class LockstepError(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise LockstepError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


# RELEASE 1.1 RTL
def prefix_names(text, names):
    for name in names:
        text = re.sub(rf"\b(module|package)(\s+){name}\b", rf"\1\2{PREFIX}{name}", text)
        text = re.sub(rf"\b(endmodule|endpackage)(\s*:\s*){name}\b", rf"\1\2{PREFIX}{name}", text)
        text = re.sub(rf"\b{name}::", f"{PREFIX}{name}::", text)
        text = re.sub(rf"^(\s*){name}(?=\s+(#|[A-Za-z_]\w*\s*\())", rf"\1{PREFIX}{name}", text, flags=re.M)
    return text


def release_sources(folder):
    try:
        git("cat-file", "-e", f"{RELEASE_COMMIT}^{{commit}}")
    except LockstepError:
        raise LockstepError(f"commit {RELEASE_COMMIT} (release 1.1) is not in this clone's history; "
                            "a shallow clone cannot run the lockstep check")
    design = json.loads(git("show", f"{RELEASE_COMMIT}:design.json"))
    texts = {path: git("show", f"{RELEASE_COMMIT}:{path}") for path in design["files"]}
    names = []
    for text in texts.values():
        names += re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M)
    if "dorris_iq" not in names or "dorris_iq_pkg" not in names:
        raise LockstepError(f"release {RELEASE_COMMIT} names no dorris_iq module and package: {names}")

    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path, text in texts.items():
        target = folder / Path(path).name
        header = f"// Written by scripts/lockstep.py from {RELEASE_COMMIT}:{path}, names prefixed {PREFIX}.\n"
        write_if_changed(target, header + prefix_names(text, sorted(names, key=len, reverse=True)))
        files.append(target)
    return files, names


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# WORKING TREE RTL
def working_sources(mutant, folder):
    paths = [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
    if mutant is None:
        return paths
    path, original, replacement = MUTANTS[mutant]
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for source in paths:
        text = source.read_text()
        if source == ROOT / path:
            found = text.count(original)
            if found != 1:
                raise LockstepError(f"mutant {mutant}: {path} holds the line to change {found} times, not once")
            text = text.replace(original, replacement)
        target = folder / source.name
        write_if_changed(target, text)
        files.append(target)
    return files


# BUILD
def digest(files, flags):
    h = hashlib.sha256()
    for path in files:
        h.update(str(path).encode())
        h.update(path.read_bytes())
    h.update(" ".join(flags).encode())
    h.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    return h.hexdigest()


def verilator(arguments, log):
    result = subprocess.run(["verilator", *arguments], cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-20:])
        raise LockstepError(f"verilator failed (log {log}):\n{tail}")


def build(build_root, mutant):
    variant = mutant or "base"
    folder = build_root / variant
    folder.mkdir(parents=True, exist_ok=True)
    release_files, _ = release_sources(build_root / "release_1_1")
    work_files = working_sources(mutant, folder / "rtl")
    cells = [str(path) for path in CELL_MODELS]

    # The prefixed copy must elaborate on its own, so no module of the working tree stands in for one of its own.
    verilator(["--lint-only", "-Wno-fatal", "--top-module", f"{PREFIX}dorris_iq", *cells,
               *[str(path) for path in release_files]], folder / "release_lint.log")

    # The code that runs once at start is compiled without optimization, which halves the build.
    # Mutant builds leave the RTL's assertions out, so a broken design runs on to a port difference.
    flags = ["--cc", "--exe", "--build", "-j", str(JOBS), "-O3", "--x-assign", "0", "--x-initial", "0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "lockstep_top",
             "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O0"]
    if mutant is None:
        flags.append("--assert")
    sources = [*CELL_MODELS, *release_files, *work_files, HARNESS / "lockstep_top.sv", HARNESS / "lockstep_main.cpp"]
    key = digest(sources, flags)
    binary = folder / "obj/Vlockstep_top"
    key_file = folder / "build.key"
    if binary.exists() and key_file.exists() and key_file.read_text() == key:
        return binary, 0.0

    started = time.time()
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    verilator([*flags, "--Mdir", str(folder / "obj"), *[str(path) for path in sources]], folder / "build.log")
    if not binary.exists():
        raise LockstepError(f"verilator wrote no {binary}")
    key_file.write_text(key)
    return binary, time.time() - started


# RUN
# Mixes run as separate single-threaded simulations, JOBS at a time.
def simulate(binary, mixes, cycles, seed, folder, stop_on_difference=False):
    folder.mkdir(parents=True, exist_ok=True)
    pending = list(mixes)
    running = {}
    results = {}
    while pending or running:
        while pending and len(running) < JOBS:
            mix = pending.pop(0)
            log = folder / f"{mix}.log"
            command = [str(binary), "--mixes", mix, "--cycles", str(cycles), "--seed", str(seed)]
            with log.open("w") as out:
                process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
            running[mix] = (process, log, time.time())
        time.sleep(0.1)
        for mix, (process, log, started) in list(running.items()):
            if process.poll() is None:
                continue
            del running[mix]
            results[mix] = (process.returncode, log.read_text(), time.time() - started)
            if stop_on_difference and process.returncode == EXIT_DIFFERENCE:
                for other, _, _ in running.values():
                    other.kill()
                    other.wait()
                running.clear()
                pending.clear()
                break
    return results


def mix_names(binary, requested):
    known = subprocess.run([str(binary), "--list"], capture_output=True, text=True, check=True).stdout.split()
    if not requested:
        return known
    names = requested.split(",")
    unknown = [name for name in names if name not in known]
    if unknown:
        raise LockstepError(f"no mix named {', '.join(unknown)}; known: {', '.join(known)}")
    return names


def run_base(args):
    binary, build_seconds = build(args.build, None)
    if build_seconds:
        print(f"built {binary.relative_to(args.build)} in {build_seconds:.0f} s")
    mixes = mix_names(binary, args.mixes)
    started = time.time()
    results = simulate(binary, mixes, args.cycles, args.seed, args.build / "base/logs")
    wall = time.time() - started

    failed = []
    totals = {}
    for mix in mixes:
        code, output, _ = results[mix]
        print(output.rstrip())
        if code != 0 or "LOCKSTEP PASS" not in output:
            failed.append(f"{mix} (exit status {code})")
        for name, value in re.findall(r"(\S+)=(\d+)", output):
            if name == "peak_issue":
                totals[name] = max(totals.get(name, 0), int(value))
            elif name in GOALS or name.startswith("state_"):
                totals[name] = totals.get(name, 0) + int(value)
    cycles = args.cycles * len(mixes)
    print(f"{cycles} cycles over {len(mixes)} mixes in {wall:.1f} s on {min(JOBS, len(mixes))} simulations at once, "
          f"{cycles / wall:.0f} cycles/s together")
    if failed:
        print(f"FAIL: lockstep against release {RELEASE_COMMIT} in {', '.join(failed)}")
        return 1

    if not args.mixes:
        goals = GOALS + [name for name in totals if name.startswith("state_")]
        missing = [name for name in goals if totals.get(name, 0) == 0]
        if totals.get("peak_issue", 0) < 8:
            missing.append(f"peak_issue (reached {totals.get('peak_issue', 0)} of 8)")
        if missing:
            print(f"FAIL: the stimulus never reached {', '.join(missing)}")
            return 1
        print(f"every one of {len(goals) + 1} states to reach was reached")
    print(f"PASS: the working tree's RTL matches release {RELEASE_COMMIT} on every output in every cycle")
    return 0


def run_mutants(args):
    names = args.only.split(",") if args.only else list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        raise LockstepError(f"no mutant named {', '.join(unknown)}; known: {', '.join(MUTANTS)}")
    missed = []
    for name in names:
        binary, build_seconds = build(args.build, name)
        mixes = mix_names(binary, args.mixes)
        started = time.time()
        results = simulate(binary, mixes, args.cycles, args.seed, args.build / name / "logs", stop_on_difference=True)
        seconds = time.time() - started
        found = None
        for mix in mixes:
            code, output, _ = results.get(mix, (None, "", 0))
            line = re.search(r"^LOCKSTEP DIFFERENCE .*$", output, flags=re.M)
            if code == EXIT_DIFFERENCE and line:
                found = line.group(0)
                break
        if found:
            print(f"found  {name:22} build {build_seconds:3.0f} s, run {seconds:5.1f} s: {found}")
            continue
        missed.append(name)
        endings = [f"{mix} exit {results[mix][0]}" for mix in mixes if mix in results]
        print(f"MISSED {name:22} build {build_seconds:3.0f} s, run {seconds:5.1f} s: {', '.join(endings)}")
    if missed:
        print(f"FAIL: the lockstep run reported no difference for {', '.join(missed)}")
        return 1
    print(f"PASS: the lockstep run reported every one of {len(names)} mutants")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "mutants"])
    parser.add_argument("--cycles", type=int, default=100000, help="cycles per mix")
    parser.add_argument("--mixes", default="", help="comma-separated mixes, all when empty")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="", help="comma-separated mutants")
    parser.add_argument("--build", type=Path, default=ROOT / "build/lockstep")
    args = parser.parse_args()
    args.build = args.build.resolve()
    if shutil.which("verilator") is None:
        print("FAIL: verilator is not on PATH")
        return 1
    try:
        if args.command == "run":
            return run_base(args)
        return run_mutants(args)
    except LockstepError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
