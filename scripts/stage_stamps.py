#!/usr/bin/env python3
"""Flow stages redone when the content of their inputs changes, not their dates."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Stages in flow order, each with its results in the order in which make must see them. A name
# ending in "?" need not exist, and "logs/" names lie in the flow's log folder.
STAGES = [
    ("synth", ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
               "mem.json?", "1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.tcl?",
                   "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb",
                   "2_floorplan.odb", "2_floorplan.sdc"]),
    ("global-place", ["3_1_place_gp_skip_io.odb", "3_2_place_iop.tcl?", "3_2_place_iop.odb",
                      "3_3_place_gp.odb"]),
    ("place", ["3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("global-route", ["5_1_grt_routed.odb?", "5_1_grt_setup.odb?", "5_1_grt.sdc", "5_1_grt.odb"]),
    ("route", ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("eco", ["5_route_pre_eco.sdc", "5_route_pre_eco.odb"]),
    ("trunk", ["5_route_pre_trunk.sdc", "5_route_pre_trunk.odb"]),
    ("final", ["6_1_fill.v?", "6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "logs/6_report.log",
               "6_final.odb", "6_final.def", "6_final.v", "6_final.spef?", "6_1_merged.gds",
               "6_final.gds"]),
]
STAGE_NAMES = [name for name, _ in STAGES]

# the project's own stage scripts, which the flow configuration does not name
OWN_SCRIPTS = {"global-route": ["flow/global_route.tcl"], "eco": ["flow/eco.tcl"], "trunk": ["flow/trunk_eco.tcl"]}

# The ECO and trunk ECO stages each write the route stage's database again in place and keep the
# copy that they started from under another name. When such a stage is stale and the route is not,
# its copy is put back rather than removed, since the route stage would otherwise run again from its
# global route. The latest stage's copy goes back first, so that the earliest stale stage's is left.
KEPT_COPIES = {"eco": {"5_route_pre_eco.odb": "5_route.odb", "5_route_pre_eco.sdc": "5_route.sdc"},
               "trunk": {"5_route_pre_trunk.odb": "5_route.odb", "5_route_pre_trunk.sdc": "5_route.sdc"}}

# hooks by the flow step in their names, PRE_<STEP>_TCL and POST_<STEP>_TCL
HOOK_STAGES = {
    "SYNTH": "synth",
    "FLOORPLAN": "floorplan",
    "MACRO_PLACE": "floorplan",
    "TAPCELL": "floorplan",
    "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "global-place",
    "IO_PLACEMENT": "global-place",
    "GLOBAL_PLACE": "global-place",
    "RESIZE": "place",
    "DETAIL_PLACE": "place",
    "REPAIR_TIMING_POST_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "global-route",
    "DETAIL_ROUTE": "route",
    "FILLCELL": "route",
    "DENSITY_FILL": "final",
    "FINAL_REPORT": "final",
}

# Settings first read after synthesis, by the stage that reads them first; every other setting
# counts for synthesis. The floorplan step already repairs timing and sets the routing layers, so
# the repair margins and the layer range count from there.
SETTING_STAGES = {
    "DIE_AREA": "floorplan",
    "CORE_AREA": "floorplan",
    "FOOTPRINT_TCL": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan",
    "MACRO_PLACE_HALO": "floorplan",
    "MACRO_ROWS_HALO_X": "floorplan",
    "MACRO_ROWS_HALO_Y": "floorplan",
    "PDN_TCL": "floorplan",
    "MIN_ROUTING_LAYER": "floorplan",
    "MAX_ROUTING_LAYER": "floorplan",
    "HOLD_SLACK_MARGIN": "floorplan",
    "TNS_END_PERCENT": "floorplan",
    "PLACE_DENSITY": "global-place",
    "DETAIL_PLACEMENT_ARGS": "place",
    "SKIP_CTS_REPAIR_TIMING": "cts",
    "DETAILED_ROUTE_END_ITERATION": "route",
    "GDS_ALLOW_EMPTY": "final",
}

CONFIG = "flow/config.mk"
DESIGN = "design.json"
TOUCH_STEP = 0.01
DATED_BACK = 86400


class StampError(Exception):
    pass


def digest(data):
    return hashlib.sha256(data).hexdigest()


# inputs

def setting_stage(name):
    hook = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", name)
    if hook:
        if hook.group(1) not in HOOK_STAGES:
            raise StampError(f"{CONFIG}: no stage is known for the hook {name}")
        return HOOK_STAGES[hook.group(1)]
    return SETTING_STAGES.get(name, "synth")


def config_settings(root):
    text = (root / CONFIG).read_text().replace("\\\n", " ")
    settings = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)", line)
        if not match:
            raise StampError(f"{CONFIG} line {number}: not a setting: {line}")
        settings.append((match.group(1), " ".join(line.split())))
    return settings


def resolve(root, pattern, source):
    pattern = re.sub(r"\$\{?[\w:]+\}?(\([\w]+\))?|\[[^\]]*\]", "*", pattern)
    matches = sorted(path for path in root.glob(pattern) if path.is_file())
    if not matches:
        if any(path.is_dir() for path in root.glob(pattern)):
            return []
        raise StampError(f"{source}: {pattern} matches no file of the repository")
    return [path.relative_to(root).as_posix() for path in matches]


def config_references(root, value):
    names = []
    for name in re.findall(r"\$\(FLOW_DIR\)/([\w./-]+)", value):
        names += resolve(root, "flow/" + name, CONFIG)
    for name in re.findall(r"\$\(PROJECT_DIR\)/([\w./-]+)", value):
        if name != DESIGN:
            names += resolve(root, name, CONFIG)
    return names


# Repository files that a Tcl script reads: by $::env(FLOW_DIR), by $::env(PROJECT_DIR), or by a
# path from the project folder. A sourced file outside the repository must be named absolutely or
# through the flow's installation.
TCL_REFERENCES = [
    (r"\$::env\(FLOW_DIR\)/([^\s\"'\]};]+)", "flow/"),
    (r"\$::env\(PROJECT_DIR\)/([^\s\"'\]};]+)", ""),
    (r"(?<![\w/.$)])((?:flow|scripts|constraints)/[^\s\"'\]};]+)", ""),
]
OUTSIDE = r"(/|\$::env\((FLOW_HOME|SCRIPTS_DIR|PLATFORM_DIR|UTILS_DIR)\))"


def tcl_references(root, name):
    names = []
    for number, line in enumerate((root / name).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        found = []
        for pattern, prefix in TCL_REFERENCES:
            for match in re.findall(pattern, line):
                found += resolve(root, prefix + match, f"{name} line {number}")
        source = re.match(r"\s*source\s+(\S+)", line)
        if source and not found and not re.match(OUTSIDE, source.group(1)):
            raise StampError(f"{name} line {number}: cannot tell which file is sourced")
        names += found
    return names


def with_references(root, names):
    pending = list(names)
    seen = []
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.append(name)
        if name.endswith((".tcl", ".sdc")):
            pending += tcl_references(root, name)
    return seen


def rtl_files(root):
    design = json.loads((root / DESIGN).read_text())
    names = list(design["files"])
    for folder in design["inc"]:
        names += sorted(path.relative_to(root).as_posix() for path in (root / folder).rglob("*")
                        if path.is_file())
    return {"top": design["top"], "files": design["files"], "inc": design["inc"]}, names


def manifests(root, make_settings):
    settings = {stage: {} for stage in STAGE_NAMES}
    files = {stage: list(OWN_SCRIPTS.get(stage, [])) for stage in STAGE_NAMES}

    design, names = rtl_files(root)
    settings["synth"][DESIGN] = json.dumps(design, sort_keys=True)
    files["synth"] += names

    for name, line in config_settings(root):
        stage = setting_stage(name)
        key = CONFIG + ":" + name
        settings[stage][key] = (settings[stage].get(key, "") + "\n" + line).strip()
        files[stage] += config_references(root, line)

    for entry in make_settings:
        match = re.fullmatch(r"([\w-]+):(\w+)=(.*)", entry, re.S)
        if not match or match.group(1) not in STAGE_NAMES:
            raise StampError(f"--setting {entry}: expected STAGE:NAME=VALUE with a known stage")
        settings[match.group(1)]["Makefile:" + match.group(2)] = match.group(3)

    result = []
    previous = ""
    for stage in STAGE_NAMES:
        manifest = {
            "stage": stage,
            "previous": previous,
            "settings": settings[stage],
            "files": {name: digest((root / name).read_bytes()) for name in with_references(root, files[stage])},
        }
        manifest["key"] = digest(json.dumps({key: manifest[key] for key in ("previous", "settings", "files")},
                                            sort_keys=True).encode())
        previous = manifest["key"]
        result.append(manifest)
    return result


def newest_input(root, current):
    names = {CONFIG, DESIGN}
    for manifest in current:
        names.update(manifest["files"])
    return max((root / name).stat().st_mtime for name in names)


# results and stamps

class Flow:
    def __init__(self, root, results, logs, make_settings):
        self.root = Path(root).resolve()
        self.results = Path(results)
        self.logs = Path(logs)
        self.stamps = self.results / "stamps"
        self.make_settings = make_settings

    def path(self, name):
        name = name.rstrip("?")
        if name.startswith("logs/"):
            return self.logs / name[len("logs/"):]
        return self.results / name

    def stamp(self, stage):
        path = self.stamps / f"{stage}.json"
        return json.loads(path.read_text()) if path.is_file() else None


def difference(stamp, manifest):
    changes = []
    for kind in ("files", "settings"):
        old, new = stamp[kind], manifest[kind]
        for name in sorted(set(old) | set(new)):
            if name not in old:
                changes.append(f"{name} added")
            elif name not in new:
                changes.append(f"{name} removed")
            elif old[name] != new[name]:
                changes.append(f"{name} changed")
    if not changes and stamp["previous"] != manifest["previous"]:
        changes.append("an earlier stage ran again after it")
    return ", ".join(changes)


def survey(flow, current):
    rows = []
    first_stale = None
    for manifest, (stage, results) in zip(current, STAGES):
        if first_stale:
            rows.append((stage, False, f"follows {first_stale}"))
            continue
        stamp = flow.stamp(stage)
        missing = [name for name in results if not name.endswith("?") and not flow.path(name).exists()]
        if stamp is None:
            built = any(flow.path(name).exists() for name in results)
            reason = "no stamp" if built else "not built"
        elif stamp["key"] != manifest["key"]:
            reason = difference(stamp, manifest)
        elif missing:
            reason = f"{missing[0]} missing"
        else:
            reason = None
        if reason:
            first_stale = stage
        rows.append((stage, reason is None, reason or "up to date"))
    return rows


def print_rows(rows):
    for stage, fresh, reason in rows:
        print(f"{stage:14} {'fresh' if fresh else 'stale'}  {reason}")


def put_back(flow, stage):
    for copy, original in KEPT_COPIES[stage].items():
        if flow.path(copy).exists():
            os.replace(flow.path(copy), flow.path(original))
            print(f"stamps: {original} put back from {copy}")


def sync(flow, keep):
    current = manifests(flow.root, flow.make_settings)

    # Results from before stamps existed would all be removed, and that may be days of runs.
    built = [name for _, results in STAGES for name in results if flow.path(name).exists()]
    if built and not flow.stamps.is_dir():
        raise StampError(f"{flow.results} holds results but no stamps: record the stages that they "
                         "match with 'make stamps-record RECORD=...', or remove them with 'make clean-flow'")
    # An ECO stopped between its renames leaves a copy without its original.
    for stage, copies in reversed(KEPT_COPIES.items()):
        if any(flow.path(copy).exists() and not flow.path(original).exists() for copy, original in copies.items()):
            put_back(flow, stage)
    rows = survey(flow, current)
    print_rows(rows)
    fresh = [stage for stage, is_fresh, _ in rows if is_fresh]
    stale = [stage for stage, is_fresh, _ in rows if not is_fresh]
    results = dict(STAGES)
    if not keep:
        owners = {name.rstrip("?"): stage for stage, names in STAGES for name in names}
        for stage in reversed(stale):
            if stage in KEPT_COPIES and all(owners[name] in fresh for name in KEPT_COPIES[stage].values()):
                put_back(flow, stage)

    # Fresh results get the current time, one step apart in flow order, so that the flow sees each
    # one newer than the results before it and than every committed file.
    paths = [flow.path(name) for stage in fresh for name in results[stage] if flow.path(name).exists()]
    start = max(time.time() - TOUCH_STEP * len(paths), newest_input(flow.root, current) + TOUCH_STEP)
    time.sleep(max(0.0, start + TOUCH_STEP * len(paths) - time.time()))
    for index, path in enumerate(paths):
        stamp_time = int((start + TOUCH_STEP * index) * 1e9)
        os.utime(path, ns=(stamp_time, stamp_time))

    # A dry run keeps stale results, dated back with the later stages older, so that make still
    # shows every stage from the first stale one on.
    stale_paths = [flow.path(name) for stage in stale for name in results[stage] if flow.path(name).exists()]
    for index, path in enumerate(reversed(stale_paths)):
        if keep:
            os.utime(path, (DATED_BACK + index, DATED_BACK + index))
        else:
            path.unlink()
    if not keep:
        for stage in stale:
            (flow.stamps / f"{stage}.json").unlink(missing_ok=True)

    flow.stamps.mkdir(parents=True, exist_ok=True)
    (flow.stamps / "sync.json").write_text(json.dumps(current, indent=1, sort_keys=True) + "\n")
    action = "dated back" if keep else "removed"
    print(f"stamps: {len(paths)} results of {len(fresh)} stages touched, {len(stale_paths)} of {len(stale)} {action}")
    return rows


def record(flow, stage, now=False):
    _, results = STAGES[STAGE_NAMES.index(stage)]
    missing = [name for name in results if not name.endswith("?") and not flow.path(name).exists()]
    if missing:
        raise StampError(f"{stage} has not written {', '.join(missing)}")

    # The inputs as they were when make started, so that an edit during a long stage makes the
    # stage run again next time rather than go unnoticed.
    synced = flow.stamps / "sync.json"
    if synced.is_file() and not now:
        current = json.loads(synced.read_text())
    else:
        current = manifests(flow.root, flow.make_settings)
    manifest = current[STAGE_NAMES.index(stage)]
    flow.stamps.mkdir(parents=True, exist_ok=True)
    temporary = flow.stamps / f"{stage}.json.new"
    temporary.write_text(json.dumps(manifest, indent=1, sort_keys=True) + "\n")
    temporary.replace(flow.stamps / f"{stage}.json")
    print(f"stamps: {stage} recorded")


# self-test on a copy of the inputs

def selftest(make_settings):
    hook = "flow/cts_post.tcl"
    eco = "flow/eco.tcl"
    trunk = "flow/trunk_eco.tcl"
    expected = STAGE_NAMES[STAGE_NAMES.index("cts"):]
    failures = []

    def expect(condition, text):
        print(f"{'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            failures.append(text)

    with tempfile.TemporaryDirectory(prefix="stage_stamps.") as folder:
        copy = Path(folder) / "repository"
        names = {CONFIG, DESIGN}
        for manifest in manifests(ROOT, make_settings):
            names.update(manifest["files"])
        for name in names:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, copy / name)
        flow = Flow(copy, Path(folder) / "results", Path(folder) / "logs", make_settings)

        print("== every stage built and recorded")
        flow.results.mkdir()
        flow.logs.mkdir()
        for stage, results in STAGES:
            for name in results:
                flow.path(name).touch()
        for stage in STAGE_NAMES:
            record(flow, stage)
        rows = survey(flow, manifests(copy, make_settings))
        print_rows(rows)
        expect(all(fresh for _, fresh, _ in rows), "every stage is fresh after recording")

        print(f"== {hook} touched, content unchanged")
        time.sleep(2 * TOUCH_STEP)
        os.utime(copy / hook)
        rows = sync(flow, keep=False)
        expect(all(fresh for _, fresh, _ in rows), "every stage is still fresh")
        newest = max(flow.path(name).stat().st_mtime for _, results in STAGES for name in results
                     if flow.path(name).exists())
        oldest = min(flow.path(name).stat().st_mtime for _, results in STAGES for name in results
                     if flow.path(name).exists())
        expect(oldest > (copy / hook).stat().st_mtime, f"every result is newer than {hook}")
        expect(newest <= time.time(), "no result is dated in the future")

        print(f"== {trunk} changed by one byte, after both ECO stages rewrote the routed database")
        flow.path("5_route_pre_eco.odb").write_text("detailed route")
        flow.path("5_route_pre_trunk.odb").write_text("detailed route and ECO")
        flow.path("5_route.odb").write_text("detailed route, ECO and trunk ECO")
        with open(copy / trunk, "ab") as handle:
            handle.write(b"\n")
        rows = sync(flow, keep=False)
        stale = [stage for stage, fresh, _ in rows if not fresh]
        expect(stale == ["trunk", "final"], "exactly trunk, final are stale")
        expect(flow.path("5_route.odb").read_text() == "detailed route and ECO",
               "sync puts the ECO stage's 5_route.odb back")
        expect(flow.path("5_route_pre_eco.odb").read_text() == "detailed route", "sync keeps the ECO stage's results")
        for stage in stale:
            for name in dict(STAGES)[stage]:
                flow.path(name).touch()
            record(flow, stage)

        print(f"== {eco} changed by one byte, after both ECO stages rewrote the routed database")
        flow.path("5_route_pre_eco.odb").write_text("detailed route")
        flow.path("5_route_pre_trunk.odb").write_text("detailed route and ECO")
        flow.path("5_route.odb").write_text("detailed route, ECO and trunk ECO")
        with open(copy / eco, "ab") as handle:
            handle.write(b"\n")
        rows = sync(flow, keep=False)
        stale = [stage for stage, fresh, _ in rows if not fresh]
        expect(stale == ["eco", "trunk", "final"], "exactly eco, trunk, final are stale")
        expect(flow.path("5_route.odb").read_text() == "detailed route", "sync puts the detailed route's 5_route.odb back")
        kept = all(flow.path(name).exists() for stage, results in STAGES if stage not in stale for name in results)
        removed = not any(flow.path(name).exists() for stage in stale for name in dict(STAGES)[stage])
        expect(kept and removed, "sync keeps the route stage's results and removes those of eco, trunk and final")
        for stage in stale:
            for name in dict(STAGES)[stage]:
                flow.path(name).touch()
            record(flow, stage)

        print(f"== {hook} changed by one byte")
        with open(copy / hook, "ab") as handle:
            handle.write(b"\n")
        rows = survey(flow, manifests(copy, make_settings))
        print_rows(rows)
        stale = [stage for stage, fresh, _ in rows if not fresh]
        expect(stale == expected, f"exactly {', '.join(expected)} are stale")
        expect(hook in rows[STAGE_NAMES.index("cts")][2], f"cts names {hook} as the cause")
        sync(flow, keep=False)
        kept = all(flow.path(name).exists() for stage, results in STAGES if stage not in expected
                   for name in results)
        removed = not any(flow.path(name).exists() for stage, results in STAGES if stage in expected
                          for name in results)
        expect(kept and removed, "sync removes the results of the stale stages and keeps the others")

    print("stamps self-test " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", help="the flow's results folder")
    parser.add_argument("--logs", help="the flow's log folder")
    parser.add_argument("--setting", action="append", default=[], metavar="STAGE:NAME=VALUE",
                        help="a setting that the Makefile hands to the flow, counted for STAGE")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("status", help="list each stage as fresh or stale; exit 1 when any is stale")
    command = commands.add_parser("sync", help="touch fresh results, remove stale ones")
    command.add_argument("--keep", action="store_true", help="date stale results back instead (dry run)")
    command = commands.add_parser("record", help="stamp a stage that has just run")
    command.add_argument("--now", action="store_true", help="take the inputs as they are now, not at the last sync")
    command.add_argument("stage", choices=STAGE_NAMES)
    commands.add_parser("selftest", help="change a hook in a copy of the inputs and check the verdicts")
    args = parser.parse_args()

    try:
        if args.command == "selftest":
            return selftest(args.setting)
        if not args.results or not args.logs:
            parser.error("--results and --logs are needed")
        flow = Flow(ROOT, args.results, args.logs, args.setting)
        if args.command == "status":
            rows = survey(flow, manifests(flow.root, flow.make_settings))
            print_rows(rows)
            return 0 if all(fresh for _, fresh, _ in rows) else 1
        if args.command == "sync":
            sync(flow, args.keep)
        if args.command == "record":
            record(flow, args.stage, args.now)
        return 0
    except (StampError, OSError, ValueError, KeyError) as error:
        print(f"stamps: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
