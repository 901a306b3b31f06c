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

# THROTTLE ECO
# Release 1.2 is the working tree's rtl/, prefixed so that it can sit beside the ECO's patched copy.
ECO_DESIGN = ROOT / "eco/throttle/design.json"
ECO_FOLDER = ROOT / "eco/throttle"
ECO_PREFIX = "r12_"
ECO_FLAGS = ["--throttle-zero", "--sides", "release 1.2,throttle ECO"]

# STATES TO REACH
# Summed over a run of every mix, each must be above zero, and some cycle must issue on all eight ports.
# Every release 1.1 state counter (state_*) is a goal as well.
GOALS = ["packets_least_loaded", "packets_alternating", "packets_first_only", "packets_second_only",
         "packets_small_limits", "packets_large_limits", "withdrawn_groups", "dropped", "issues_in_reset",
         "late_wakeups", "kills_with_readers", "kill_cycle_wakeups", "notices_in_reset", "resets_mid_traffic",
         "transfers_at_reset_end", "offered_in_reset"]
ECO_GOALS = GOALS + ["transfers_back_to_back", "packet_then_transfer"]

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


# THROTTLE MUTANTS
# Each replaces one exact line of the ECO's copy. The last field tells whether the mutant can act
# while every packet carries T = 0. Those that can must be reported, and the others must pass,
# since no run at T = 0 can see them.
ECO_MUTANTS = {
    "wait_over_on_any_group": (
        "dispatch.sv",
        "assign wait_over = !throttle_wait[1] && !(group_taken && throttle != 2'd0);",
        "assign wait_over = !throttle_wait[1] && !group_taken;",
        True,
    ),
    "wait_loaded_two": (
        "dispatch.sv",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);",
        "assign throttle_wait_next = wait_count_down | (group_taken ? 2'd2 : 2'd0);",
        True,
    ),
    "throttle_reset_one": (
        "dispatch.sv",
        "throttle <= 2'd0;",
        "throttle <= 2'd1;",
        True,
    ),
    "throttle_field_shifted": (
        "dorris_iq_pkg.sv",
        "return payload[27:26];",
        "return payload[29:28];",
        True,
    ),
    "wait_loaded_plus_one": (
        "dispatch.sv",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle + 2'd1 : 2'd0);",
        False,
    ),
    "wait_loaded_one": (
        "dispatch.sv",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);",
        "assign throttle_wait_next = wait_count_down | (group_taken ? 2'd1 : 2'd0);",
        False,
    ),
    "ready_on_current_wait": (
        "dispatch.sv",
        "disp_ready <= &room && wait_over;",
        "disp_ready <= &room && throttle_wait == 2'd0;",
        False,
    ),
    "throttle_never_loaded": (
        "dispatch.sv",
        "throttle_next = config_throttle(config_payload);",
        "throttle_next = throttle;",
        False,
    ),
    "wait_counts_by_two": (
        "dispatch.sv",
        "assign wait_count_down = (throttle_wait != 2'd0) ? throttle_wait - 2'd1 : 2'd0;",
        "assign wait_count_down = (throttle_wait != 2'd0) ? throttle_wait - 2'd2 : 2'd0;",
        False,
    ),
}


class LockstepError(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise LockstepError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


# PREFIXED COPIES
def prefix_names(text, names, prefix):
    for name in names:
        text = re.sub(rf"\b(module|package)(\s+){name}\b", rf"\1\2{prefix}{name}", text)
        text = re.sub(rf"\b(endmodule|endpackage)(\s*:\s*){name}\b", rf"\1\2{prefix}{name}", text)
        text = re.sub(rf"\b{name}::", f"{prefix}{name}::", text)
        text = re.sub(rf"^(\s*){name}(?=\s+(#|[A-Za-z_]\w*\s*\())", rf"\1{prefix}{name}", text, flags=re.M)
    return text


def prefixed_copy(texts, prefix, origin, folder):
    names = []
    for text in texts.values():
        names += re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M)
    if "dorris_iq" not in names or "dorris_iq_pkg" not in names:
        raise LockstepError(f"the RTL to prefix {prefix} names no dorris_iq module and package: {names}")

    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path, text in texts.items():
        target = folder / Path(path).name
        source = f"{origin}:{path}" if origin else path
        header = f"// Written by scripts/lockstep.py from {source}, names prefixed {prefix}.\n"
        write_if_changed(target, header + prefix_names(text, sorted(names, key=len, reverse=True), prefix))
        files.append(target)
    return files


# RELEASE 1.1 RTL
def release_sources(folder):
    try:
        git("cat-file", "-e", f"{RELEASE_COMMIT}^{{commit}}")
    except LockstepError:
        raise LockstepError(f"commit {RELEASE_COMMIT} (release 1.1) is not in this clone's history; "
                            "a shallow clone cannot run the lockstep check")
    design = json.loads(git("show", f"{RELEASE_COMMIT}:design.json"))
    texts = {path: git("show", f"{RELEASE_COMMIT}:{path}") for path in design["files"]}
    return prefixed_copy(texts, PREFIX, RELEASE_COMMIT, folder)


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# WORKING TREE RTL
def design_files(design):
    return [ROOT / path for path in json.loads(design.read_text())["files"]]


def mutated_copy(paths, mutant, path, original, replacement, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    changed = False
    for source in paths:
        text = source.read_text()
        if source.name == Path(path).name:
            found = text.count(original)
            if found != 1:
                raise LockstepError(f"mutant {mutant}: {path} holds the line to change {found} times, not once")
            text = text.replace(original, replacement)
            changed = True
        target = folder / source.name
        write_if_changed(target, text)
        files.append(target)
    if not changed:
        raise LockstepError(f"mutant {mutant}: {path} is not among the design's files")
    return files


def working_sources(mutant, folder):
    paths = design_files(ROOT / "design.json")
    if mutant is None:
        return paths
    return mutated_copy(paths, mutant, *MUTANTS[mutant], folder)


# THROTTLE ECO RTL
def frozen_sources(folder):
    paths = design_files(ROOT / "design.json")
    texts = {str(path.relative_to(ROOT)): path.read_text() for path in paths}
    return prefixed_copy(texts, ECO_PREFIX, "", folder)


# The copy must hold the patch in the files it names and equal rtl/ in every other file, so a copy
# left from before a patch or an RTL change fails here.
def eco_sources(mutant, folder):
    paths = design_files(ECO_DESIGN)
    frozen = {path.name: path for path in design_files(ROOT / "design.json")}
    patched = set()
    for patch in sorted(ECO_FOLDER.glob("*.patch")):
        patched.update(Path(name).name for name in re.findall(r"^\+\+\+ b/(rtl/\S+)", patch.read_text(), flags=re.M))
    if not patched:
        raise LockstepError(f"no patch in {ECO_FOLDER.relative_to(ROOT)} changes a file of rtl/")
    if sorted(path.name for path in paths) != sorted(frozen):
        raise LockstepError(f"{ECO_DESIGN.relative_to(ROOT)} and design.json list different RTL files")
    for path in paths:
        if not path.exists():
            raise LockstepError(f"{path.relative_to(ROOT)} is missing; make throttle-sources writes the ECO's copy")
        same = path.read_bytes() == frozen[path.name].read_bytes()
        if path.name in patched and same:
            raise LockstepError(f"{path.relative_to(ROOT)} equals rtl/{path.name}, so the patch is not applied")
        if path.name not in patched and not same:
            raise LockstepError(f"{path.relative_to(ROOT)} differs from rtl/{path.name}, which no patch changes")
    if mutant is None:
        return paths
    path, original, replacement, _ = ECO_MUTANTS[mutant]
    return mutated_copy(paths, mutant, path, original, replacement, folder)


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


def build(folder, release_files, release_top, work_files, assertions, defines=()):
    folder.mkdir(parents=True, exist_ok=True)
    cells = [str(path) for path in CELL_MODELS]

    # The prefixed copy must elaborate on its own, so no module of the working tree stands in for one of its own.
    verilator(["--lint-only", "-Wno-fatal", "--top-module", release_top, *cells,
               *[str(path) for path in release_files]], folder / "release_lint.log")

    # The code that runs once at start is compiled without optimization, which halves the build.
    # Mutant builds leave the RTL's assertions out, so a broken design runs on to a port difference.
    flags = ["--cc", "--exe", "--build", "-j", str(JOBS), "-O3", "--x-assign", "0", "--x-initial", "0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "lockstep_top",
             "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O0"]
    if assertions:
        flags.append("--assert")
    flags += [f"+define+{name}" for name in defines]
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


def release_build(build_root, mutant):
    folder = build_root / (mutant or "base")
    release_files = release_sources(build_root / "release_1_1")
    work_files = working_sources(mutant, folder / "rtl")
    return build(folder, release_files, f"{PREFIX}dorris_iq", work_files, mutant is None)


def eco_build(build_root, mutant):
    folder = build_root / (mutant or "base")
    frozen_files = frozen_sources(build_root / "release_1_2")
    eco_files = eco_sources(mutant, folder / "rtl")
    return build(folder, frozen_files, f"{ECO_PREFIX}dorris_iq", eco_files, mutant is None, ["RELEASE_1_2"])


# RUN
# Mixes run as separate single-threaded simulations, JOBS at a time.
def simulate(binary, mixes, cycles, seed, folder, stop_on_difference=False, flags=()):
    folder.mkdir(parents=True, exist_ok=True)
    pending = list(mixes)
    running = {}
    results = {}
    while pending or running:
        while pending and len(running) < JOBS:
            mix = pending.pop(0)
            log = folder / f"{mix}.log"
            command = [str(binary), "--mixes", mix, "--cycles", str(cycles), "--seed", str(seed), *flags]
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


def cycles_run(code, output, cycles):
    difference = re.search(r"^LOCKSTEP DIFFERENCE in cycle (\d+)", output, flags=re.M)
    if code == EXIT_DIFFERENCE and difference:
        return int(difference.group(1))
    if code == 0 and "LOCKSTEP PASS" in output:
        return cycles
    return 0


def compare(args, binary, build_seconds, logs, flags, goals, against, matches, name_mixes=False):
    if build_seconds:
        print(f"built {binary.relative_to(args.build)} in {build_seconds:.0f} s")
    mixes = mix_names(binary, args.mixes)
    started = time.time()
    results = simulate(binary, mixes, args.cycles, args.seed, logs, flags=flags)
    wall = time.time() - started

    failed = []
    totals = {}
    ran = 0
    for mix in mixes:
        code, output, _ = results[mix]
        print(output.rstrip())
        ran += cycles_run(code, output, args.cycles)
        if code != 0 or "LOCKSTEP PASS" not in output:
            failed.append(f"{mix} (exit status {code})")
        for name, value in re.findall(r"(\S+)=(\d+)", output):
            if name == "peak_issue":
                totals[name] = max(totals.get(name, 0), int(value))
            elif name in goals or name.startswith("state_"):
                totals[name] = totals.get(name, 0) + int(value)
    cycles = args.cycles * len(mixes)
    print(f"{cycles} cycles over {len(mixes)} mixes in {wall:.1f} s on {min(JOBS, len(mixes))} simulations at once, "
          f"{cycles / wall:.0f} cycles/s together")
    scope = f", {ran} cycles run over {len(mixes)} mixes ({', '.join(mixes)})" if name_mixes else ""
    if failed:
        print(f"FAIL: lockstep against {against} in {', '.join(failed)}{scope}")
        return 1

    if not args.mixes:
        goals = goals + [name for name in totals if name.startswith("state_")]
        missing = [name for name in goals if totals.get(name, 0) == 0]
        if totals.get("peak_issue", 0) < 8:
            missing.append(f"peak_issue (reached {totals.get('peak_issue', 0)} of 8)")
        if missing:
            print(f"FAIL: the stimulus never reached {', '.join(missing)}{scope}")
            return 1
        print(f"every one of {len(goals) + 1} states to reach was reached")
    print(f"PASS: {matches}{scope}")
    return 0


def run_base(args):
    binary, build_seconds = release_build(args.build, None)
    return compare(args, binary, build_seconds, args.build / "base/logs", [], GOALS, f"release {RELEASE_COMMIT}",
                   f"the working tree's RTL matches release {RELEASE_COMMIT} on every output in every cycle")


def eco_digest():
    digest = hashlib.sha256()
    for path in design_files(ECO_DESIGN):
        digest.update(path.read_bytes() if path.exists() else b"")
    return digest.hexdigest()


def run_eco(args):
    copy = eco_digest()
    binary, build_seconds = eco_build(args.build, None)
    if eco_digest() != copy:
        raise LockstepError("the ECO's copy changed while it was built; run again")
    return compare(args, binary, build_seconds, args.build / "base/logs", ECO_FLAGS, ECO_GOALS, "release 1.2",
                   "the throttle ECO at T = 0 matches release 1.2 on every output in every cycle", name_mixes=True)


def mutant_names(args, table):
    names = args.only.split(",") if args.only else list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        raise LockstepError(f"no mutant named {', '.join(unknown)}; known: {', '.join(table)}")
    return names


def run_mutants(args):
    names = mutant_names(args, MUTANTS)
    missed = []
    for name in names:
        binary, build_seconds = release_build(args.build, name)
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


# Every mix runs to its end or its first difference, so each mix's cycles are known. The ECO's copy
# is read again for each mutant, so the run stops if make throttle-sources rewrites it meanwhile.
def run_eco_mutants(args):
    names = mutant_names(args, ECO_MUTANTS)
    copy = eco_digest()
    wrong = []
    counts = {True: [0, 0], False: [0, 0]}
    ran = 0
    mixes = []
    for name in names:
        path, _, replacement, acts = ECO_MUTANTS[name]
        binary, build_seconds = eco_build(args.build, name)
        if eco_digest() != copy:
            raise LockstepError(f"the ECO's copy changed while mutant {name} was built; run again")
        mixes = mix_names(binary, args.mixes)
        started = time.time()
        results = simulate(binary, mixes, args.cycles, args.seed, args.build / name / "logs", flags=ECO_FLAGS)
        seconds = time.time() - started

        print(f"{name}: {path} with \"{replacement}\", {'acts' if acts else 'cannot act'} at T = 0")
        reported = []
        broken = []
        first = None
        for mix in mixes:
            code, output, _ = results[mix]
            cycles = cycles_run(code, output, args.cycles)
            ran += cycles
            line = re.search(r"^LOCKSTEP DIFFERENCE .*$", output, flags=re.M)
            if code == EXIT_DIFFERENCE and line:
                reported.append(mix)
                first = first or line.group(0)
                print(f"   {mix}: difference in cycle {cycles}")
            elif code == 0 and "LOCKSTEP PASS" in output:
                print(f"   {mix}: {cycles} cycles, no difference")
            else:
                broken.append(f"{mix} (exit status {code})")
                print(f"   {mix}: exit status {code} without a verdict")

        times = f"build {build_seconds:3.0f} s, run {seconds:5.1f} s"
        counts[acts][0] += 1
        if broken:
            wrong.append(name)
            print(f"ERROR  {name:22} {times}: no verdict in {', '.join(broken)}")
        elif acts and reported:
            counts[acts][1] += 1
            print(f"found  {name:22} {times}: reported in {len(reported)} of {len(mixes)} mixes, first {first}")
        elif acts:
            wrong.append(name)
            print(f"MISSED {name:22} {times}: no mix reported a difference")
        elif reported:
            wrong.append(name)
            print(f"SEEN   {name:22} {times}: reported in {', '.join(reported)} though T = 0 should not reach it")
        else:
            counts[acts][1] += 1
            print(f"blind  {name:22} {times}: every one of {len(mixes)} mixes passed")

    acting, idle = counts[True], counts[False]
    verdict = "FAIL" if wrong else "PASS"
    print(f"{verdict}: {acting[1]} of {acting[0]} mutants that act at T = 0 reported, {idle[1]} of {idle[0]} that cannot "
          f"act not reported, {ran} cycles run over {len(mixes)} mixes ({', '.join(mixes)})")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "mutants", "throttle", "throttle-mutants"])
    parser.add_argument("--cycles", type=int, default=100000, help="cycles per mix")
    parser.add_argument("--mixes", default="", help="comma-separated mixes, all when empty")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="", help="comma-separated mutants")
    parser.add_argument("--build", type=Path, help="build folder, build/lockstep or build/lockstep_throttle when absent")
    args = parser.parse_args()
    if args.build is None:
        args.build = ROOT / ("build/lockstep_throttle" if args.command.startswith("throttle") else "build/lockstep")
    args.build = args.build.resolve()
    if shutil.which("verilator") is None:
        print("FAIL: verilator is not on PATH")
        return 1
    commands = {"run": run_base, "mutants": run_mutants, "throttle": run_eco, "throttle-mutants": run_eco_mutants}
    try:
        return commands[args.command](args)
    except LockstepError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
