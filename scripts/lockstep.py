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
RELEASE_COMMIT = "d4e4bf2"
RELEASE_PATCH = "eco/throttle/rtl.patch"
REPAIR_COMMITS = ("cb1522b", "c632d23")
PREFIX = "r13_"
JOBS = 4

EXIT_DIFFERENCE = 1

# STATES TO REACH
# Summed over a run of every mix, each must be above zero, and some cycle must issue on all eight ports.
# Every state counter of the reference (state_*) is a goal as well, among them each throttle value in
# force and a cycle whose disp_ready the wait alone holds low.
THROTTLE_COUNTERS = ["groups_at_throttle_0", "groups_at_throttle_1", "groups_at_throttle_2", "groups_at_throttle_3",
                     "state_throttle_hold", "groups_held_by_wait", "state_throttle_change_in_wait",
                     "state_throttle_reset_in_wait"]
GOALS = ["packets_least_loaded", "packets_alternating", "packets_first_only", "packets_second_only",
         "packets_small_limits", "packets_large_limits", "withdrawn_groups", "dropped", "issues_in_reset",
         "late_wakeups", "kills_with_readers", "kill_cycle_wakeups", "notices_in_reset", "resets_mid_traffic",
         "transfers_at_reset_end", "offered_in_reset", "transfers_back_to_back", "packet_then_transfer",
         *THROTTLE_COUNTERS]

# MUTANTS
# Each replaces one exact line of the working tree's RTL in the build folder's copy. The throttle
# mutants' last field tells whether the mutant can act while every packet carries T = 0.
MUTANTS = {
    "dispatch_kill_wins": (
        "rtl/dispatch_source_snoop.sv",
        "assign ready = (stored_ready && !kill_match) || (|wake_match);",
        "assign ready = (stored_ready || (|wake_match)) && !kill_match;",
    ),
    "queue2_kill_wins": (
        "rtl/issue_queue.sv",
        "assign ready_now[k] = (ready[k] && !kill_hit[k]) || (|wake_match);",
        "assign ready_now[k] = (QUEUE == 2) ? ((ready[k] || (|wake_match)) && !kill_hit[k])"
        " : ((ready[k] && !kill_hit[k]) || (|wake_match));",
    ),
    "queue0_incoming_kill_lost": (
        "rtl/issue_queue.sv",
        "assign incoming_kill_match = kill_valid && (kill_tag == transport_uop.sources[k].tag);",
        "assign incoming_kill_match = (QUEUE == 0 && k == 1) ? 1'b0"
        " : kill_valid && (kill_tag == transport_uop.sources[k].tag);",
    ),
    "queue1_age_inverted": (
        "rtl/issue_queue.sv",
        "&& !(|(candidate[0] & operands_ready & older_row & ~SELF));",
        "&& !(|(candidate[0] & operands_ready & (QUEUE == 1 ? ~older_row : older_row) & ~SELF));",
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

# The wait register at 1 never holds disp_ready low (a wait's last low cycle comes from the 2), and a
# wait of at most 3 runs out while rst_n is low, so mutants that ignore a wait of 1 or keep the wait
# through reset cannot act and are not drawn.
THROTTLE_MUTANTS = {
    "wait_loaded_one": (
        "rtl/dispatch.sv",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);",
        "assign throttle_wait_next = wait_count_down | (group_taken ? 2'd1 : 2'd0);",
        False,
    ),
    "wait_loaded_plus_one": (
        "rtl/dispatch.sv",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);",
        "assign throttle_wait_next = wait_count_down | (group_taken ? throttle + 2'd1 : 2'd0);",
        False,
    ),
    "wait_count_held": (
        "rtl/dispatch.sv",
        "assign wait_count_down = (throttle_wait != 2'd0) ? throttle_wait - 2'd1 : 2'd0;",
        "assign wait_count_down = throttle_wait;",
        False,
    ),
    "throttle_bits_swapped": (
        "rtl/dispatch.sv",
        "throttle_next = config_throttle(config_payload);",
        "throttle_next = {config_payload[26], config_payload[27]};",
        False,
    ),
    "wait_two_ignored": (
        "rtl/dispatch.sv",
        "assign wait_over = !throttle_wait[1] && !(group_taken && throttle != 2'd0);",
        "assign wait_over = throttle_wait != 2'd3 && !(group_taken && throttle != 2'd0);",
        False,
    ),
    "ready_on_current_wait": (
        "rtl/dispatch.sv",
        "disp_ready <= &room && wait_over;",
        "disp_ready <= &room && throttle_wait == 2'd0;",
        False,
    ),
    "taken_inverted": (
        "rtl/dispatch.sv",
        "assign group_taken = slot_taken != '0;",
        "assign group_taken = slot_taken == '0;",
        False,
    ),
    "throttle_kept_through_reset": (
        "rtl/dispatch.sv",
        "throttle <= 2'd0;",
        "throttle <= throttle_next;",
        False,
    ),
    "wait_over_on_any_group": (
        "rtl/dispatch.sv",
        "assign wait_over = !throttle_wait[1] && !(group_taken && throttle != 2'd0);",
        "assign wait_over = !throttle_wait[1] && !group_taken;",
        True,
    ),
    "throttle_reset_one": (
        "rtl/dispatch.sv",
        "throttle <= 2'd0;",
        "throttle <= 2'd1;",
        True,
    ),
    "throttle_field_shifted": (
        "rtl/dispatch.sv",
        "throttle_next = config_throttle(config_payload);",
        "throttle_next = config_payload[28:27];",
        True,
    ),
}

ALL_MUTANTS = {**MUTANTS, **{name: entry[:3] for name, entry in THROTTLE_MUTANTS.items()}}


class LockstepError(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise LockstepError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# PREFIXED COPIES
def prefix_names(text, names, prefix):
    for name in names:
        text = re.sub(rf"\b(module|package)(\s+){name}\b", rf"\1\2{prefix}{name}", text)
        text = re.sub(rf"\b(endmodule|endpackage)(\s*:\s*){name}\b", rf"\1\2{prefix}{name}", text)
        text = re.sub(rf"\b{name}::", f"{prefix}{name}::", text)
        text = re.sub(rf"^(\s*){name}(?=\s+(#|[A-Za-z_]\w*\s*\())", rf"\1{prefix}{name}", text, flags=re.M)
    return text


def prefixed_copy(texts, origins, prefix, folder):
    names = []
    for text in texts.values():
        names += re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M)
    if "dorris_iq" not in names or "dorris_iq_pkg" not in names:
        raise LockstepError(f"the RTL to prefix {prefix} names no dorris_iq module and package: {names}")

    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path, text in texts.items():
        target = folder / Path(path).name
        header = f"// Written by scripts/lockstep.py from {origins[path]}, names prefixed {prefix}.\n"
        write_if_changed(target, header + prefix_names(text, sorted(names, key=len, reverse=True), prefix))
        files.append(target)
    return files


# PATCH
def blob_id(text):
    data = text.encode()
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def apply_hunk(lines, start, hunk, where):
    old = [line[1:] for line in hunk if line[0] in " -"]
    new = [line[1:] for line in hunk if line[0] in " +"]
    if lines[start:start + len(old)] != old:
        raise LockstepError(f"{where} does not match the file")
    return lines[:start] + new + lines[start + len(old):], len(new) - len(old)


# Hunks must apply at their stated lines with no fuzz, and where the patch gives the blob ids of
# the file before and after, both must match, so the copy is exactly the patch's own result.
def apply_patch(texts, patch, name):
    result = dict(texts)
    sections = re.split(r"^(?=diff --git )", patch, flags=re.M)
    if sections[0].strip():
        raise LockstepError(f"{name} has text before its first file: {sections[0].strip().splitlines()[0]}")
    changed = []
    for section in sections[1:]:
        lines = section.splitlines()
        match = re.fullmatch(r"diff --git a/(\S+) b/(\S+)", lines[0])
        if not match or match.group(1) != match.group(2):
            raise LockstepError(f"{name}: cannot read {lines[0]!r}")
        path = match.group(1)
        if path not in result:
            raise LockstepError(f"{name} changes {path}, which is not a design file of {RELEASE_COMMIT}")
        index = None
        position = 1
        while position < len(lines) and not lines[position].startswith("@@"):
            line = lines[position]
            found = re.fullmatch(r"index ([0-9a-f]+)\.\.([0-9a-f]+)( \d+)?", line)
            if found:
                index = found.group(1), found.group(2)
            elif line not in (f"--- a/{path}", f"+++ b/{path}"):
                raise LockstepError(f"{name}: cannot read {line!r} in the header of {path}")
            position += 1

        text = result[path]
        if not text.endswith("\n"):
            raise LockstepError(f"{RELEASE_COMMIT}:{path} does not end in a newline")
        body = text[:-1].split("\n")
        shift = 0
        while position < len(lines):
            header = re.match(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", lines[position])
            if not header:
                raise LockstepError(f"{name}: cannot read {lines[position]!r} in {path}")
            old_start, old_count, _, new_count = (int(value) if value is not None else 1 for value in header.groups())
            position += 1
            hunk = []
            while position < len(lines) and not lines[position].startswith("@@"):
                line = lines[position] or " "
                if line[0] not in " +-":
                    raise LockstepError(f"{name}: cannot read {line!r} in {path}")
                hunk.append(line)
                position += 1
            if sum(line[0] in " -" for line in hunk) != old_count or sum(line[0] in " +" for line in hunk) != new_count:
                raise LockstepError(f"{name}: the hunk at line {old_start} of {path} does not hold the lines its header counts")
            body, delta = apply_hunk(body, old_start - 1 + shift, hunk, f"{name}: the hunk at line {old_start} of {path}")
            shift += delta

        patched = "\n".join(body) + "\n"
        if index and not (blob_id(text).startswith(index[0]) and blob_id(patched).startswith(index[1])):
            raise LockstepError(f"{name}: {path} is blob {blob_id(text)[:7]} before and {blob_id(patched)[:7]} after the "
                                f"patch, which names {index[0]} and {index[1]}")
        result[path] = patched
        changed.append(path)
    if not changed:
        raise LockstepError(f"{name} changes no file")
    return result, changed


# RELEASE 1.3 RTL
def release_sources(folder):
    try:
        git("cat-file", "-e", f"{RELEASE_COMMIT}^{{commit}}")
    except LockstepError:
        raise LockstepError(f"commit {RELEASE_COMMIT} (release 1.3) is not in this clone's history; "
                            "a shallow clone cannot run the lockstep check")
    design = json.loads(git("show", f"{RELEASE_COMMIT}:design.json"))
    texts = {path: git("show", f"{RELEASE_COMMIT}:{path}") for path in design["files"]}
    patch = git("show", f"{RELEASE_COMMIT}:{RELEASE_PATCH}")
    texts, changed = apply_patch(texts, patch, f"{RELEASE_COMMIT}:{RELEASE_PATCH}")
    origins = {path: f"{RELEASE_COMMIT}:{path}" for path in texts}
    for path in changed:
        origins[path] += f" with {RELEASE_COMMIT}:{RELEASE_PATCH}"

    # The ready rule, the lane hand-out (twice) and the select's passing guard changed after release
    # 1.3. The reference takes those repairs, read as the RTL diff from the first repair commit's
    # parent to the last, so the run compares everything else.
    first, last = REPAIR_COMMITS
    for commit in REPAIR_COMMITS:
        try:
            git("cat-file", "-e", f"{commit}^{{commit}}")
        except LockstepError:
            raise LockstepError(f"commit {commit} (the ready, lane and select repairs) is not in this clone's history")
    repair = git("diff", f"{first}^", last, "--", "rtl/")
    texts, changed = apply_patch(texts, repair, f"the RTL diff of {first}^..{last}")
    for path in changed:
        origins[path] += f" and the RTL diff of {first}^..{last}"
    return prefixed_copy(texts, origins, PREFIX, folder)


# WORKING TREE RTL
def design_files():
    paths = [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
    listed = sorted(path.name for path in paths if path.parent == ROOT / "rtl")
    present = sorted(path.name for path in (ROOT / "rtl").glob("*.sv"))
    if listed != present:
        raise LockstepError(f"design.json lists rtl/ files {listed}, but rtl/ holds {present}")
    return paths


# Concatenated in byte order of the file names, as cat rtl/*.sv does with LC_ALL=C.
def rtl_digest():
    return hashlib.sha256(b"".join(path.read_bytes() for path in sorted((ROOT / "rtl").glob("*.sv")))).hexdigest()


def describe_working_tree(digest):
    head = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--", "rtl/").strip()
    state = "with uncommitted changes in rtl/" if changes else "with rtl/ as committed"
    print(f"design under test: rtl/ of the working tree at {head}, {state}, sha256 of rtl/*.sv {digest}")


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
    paths = design_files()
    if mutant is None:
        return paths
    return mutated_copy(paths, mutant, *ALL_MUTANTS[mutant], folder)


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
    folder = build_root / (mutant or "base")
    folder.mkdir(parents=True, exist_ok=True)
    release_files = release_sources(build_root / "release_1_3")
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


def print_throttle_table(counts, mixes):
    headings = ["mix", "T=0", "T=1", "T=2", "T=3", "held", "offered", "new T", "reset"]
    print("throttle counters: groups taken at each T in force; cycles whose disp_ready the wait alone held low,")
    print("and those with a group offered; new T arriving in a running wait; reset seen in a running wait")
    print(" ".join(f"{heading:>12}" for heading in headings))
    for mix in mixes:
        print(" ".join([f"{mix:>12}", *(f"{counts[mix].get(name, 0):>12}" for name in THROTTLE_COUNTERS)]))


def run_base(args):
    before = rtl_digest()
    describe_working_tree(before)
    binary, build_seconds = build(args.build, None)
    if build_seconds:
        print(f"built {binary.relative_to(args.build)} in {build_seconds:.0f} s")
    mixes = mix_names(binary, args.mixes)
    started = time.time()
    results = simulate(binary, mixes, args.cycles, args.seed, args.build / "base/logs")
    wall = time.time() - started
    if rtl_digest() != before:
        raise LockstepError("rtl/ changed during the run; run again")

    failed = []
    totals = {}
    counts = {}
    for mix in mixes:
        code, output, _ = results[mix]
        print(output.rstrip())
        if code != 0 or "LOCKSTEP PASS" not in output:
            failed.append(f"{mix} (exit status {code})")
        counts[mix] = {name: int(value) for name, value in re.findall(r"(\S+)=(\d+)", output)}
        for name, value in counts[mix].items():
            if name == "peak_issue":
                totals[name] = max(totals.get(name, 0), value)
            elif name in GOALS or name.startswith("state_"):
                totals[name] = totals.get(name, 0) + value
    cycles = args.cycles * len(mixes)
    print(f"{cycles} cycles over {len(mixes)} mixes in {wall:.1f} s on {min(JOBS, len(mixes))} simulations at once, "
          f"{cycles / wall:.0f} cycles/s together")
    print_throttle_table(counts, mixes)
    scope = f"{cycles} cycles over {len(mixes)} mixes ({', '.join(mixes)}), seed {args.seed}"
    if failed:
        print(f"FAIL: lockstep against release 1.3 ({RELEASE_COMMIT} with its throttle patch and the repair {REPAIR_COMMITS[0]}^..{REPAIR_COMMITS[1]}) in {', '.join(failed)}; {scope}")
        return 1

    if not args.mixes:
        goals = GOALS + sorted(name for name in totals if name.startswith("state_") and name not in GOALS)
        missing = [name for name in goals if totals.get(name, 0) == 0]
        if totals.get("peak_issue", 0) < 8:
            missing.append(f"peak_issue (reached {totals.get('peak_issue', 0)} of 8)")
        if missing:
            print(f"FAIL: the stimulus never reached {', '.join(missing)}; {scope}")
            return 1
        print(f"every one of {len(goals) + 1} states to reach was reached")
    print(f"PASS: the working tree's RTL matches release 1.3 ({RELEASE_COMMIT} with its throttle patch and the repair {REPAIR_COMMITS[0]}^..{REPAIR_COMMITS[1]}) on every "
          f"output in every cycle; {scope}")
    return 0


def mutant_names(args):
    names = args.only.split(",") if args.only else list(ALL_MUTANTS)
    unknown = [name for name in names if name not in ALL_MUTANTS]
    if unknown:
        raise LockstepError(f"no mutant named {', '.join(unknown)}; known: {', '.join(ALL_MUTANTS)}")
    return names


# Each mutant stops at the first mix to report a difference. rtl/ is read again for every mutant,
# so the run stops if it changes meanwhile.
def run_mutants(args):
    names = mutant_names(args)
    before = rtl_digest()
    describe_working_tree(before)
    missed = []
    for name in names:
        path, _, replacement = ALL_MUTANTS[name]
        binary, build_seconds = build(args.build, name)
        if rtl_digest() != before:
            raise LockstepError(f"rtl/ changed while mutant {name} was built; run again")
        mixes = mix_names(binary, args.mixes)
        started = time.time()
        results = simulate(binary, mixes, args.cycles, args.seed, args.build / name / "logs", stop_on_difference=True)
        seconds = time.time() - started

        if name in THROTTLE_MUTANTS:
            reach = "acts at T = 0" if THROTTLE_MUTANTS[name][3] else "acts only at T above 0"
        else:
            reach = "design mutant"
        print(f"{name}: {path} with \"{replacement}\" ({reach})")
        found = None
        for mix in mixes:
            code, output, _ = results.get(mix, (None, "", 0))
            line = re.search(r"^LOCKSTEP DIFFERENCE .*$", output, flags=re.M)
            if code == EXIT_DIFFERENCE and line:
                found = line.group(0)
                break
        times = f"build {build_seconds:3.0f} s, run {seconds:5.1f} s"
        if found:
            print(f"found  {name:28} {times}: {found}")
            continue
        missed.append(name)
        endings = [f"{mix} exit {results[mix][0]}" for mix in mixes if mix in results]
        print(f"MISSED {name:28} {times}: {', '.join(endings)}")

    throttle = sum(name in THROTTLE_MUTANTS for name in names)
    scope = (f"{len(names) - throttle} design and {throttle} throttle mutants, up to {args.cycles} cycles per mix, "
             f"seed {args.seed}")
    if missed:
        print(f"FAIL: the lockstep run reported no difference for {', '.join(missed)}; {scope}")
        return 1
    print(f"PASS: the lockstep run reported every one of {len(names)} mutants; {scope}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "mutants"])
    parser.add_argument("--cycles", type=int, default=100000, help="cycles per mix")
    parser.add_argument("--mixes", default="", help="comma-separated mixes, all when empty")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="", help="comma-separated mutants")
    parser.add_argument("--build", type=Path, default=ROOT / "build/lockstep", help="build folder, build/lockstep when absent")
    args = parser.parse_args()
    args.build = args.build.resolve()
    if shutil.which("verilator") is None:
        print("FAIL: verilator is not on PATH")
        return 1
    commands = {"run": run_base, "mutants": run_mutants}
    try:
        return commands[args.command](args)
    except LockstepError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
