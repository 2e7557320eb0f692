#!/usr/bin/env python3
"""Keep flow results whose stage inputs are unchanged in content, and drop the rest.

Usage: stage_stamp.py [--adopt] RESULTS_DIR STAGE=FILE[,FILE...] ...

Stages are numbered as the flow numbers its results (1 synthesis ... 6 finish). Each
stage's hash covers its own files and every earlier stage's. Results of stages whose
hash is unchanged are touched in stage order, so that make, which compares dates, keeps
them; results from the first changed stage on are removed. With --adopt, results
that have no record yet are taken as built from the present inputs.
"""
import hashlib
import json
import os
import sys
import time


FINISH_ORDER = {"6_1_merged.gds": 6, "6_final.gds": 6.5}
# synthesis writes its database with the LEF files of the floorplan stage's list (the pll's and
# the partition's abstracts), and every later stage reads them from it: that database goes
# when the floorplan stage's inputs change, and is made again from the kept netlist. Dropped
# with synthesis only, the top of run 039 was floorplanned again on an older partition
# abstract, whose pins stood elsewhere
REMOVED_FROM = {"1_synth.odb": 2, "1_synth.sdc": 2}


def main():
    arguments = sys.argv[1:]
    adopt = bool(arguments) and arguments[0] == "--adopt"
    if adopt:
        arguments = arguments[1:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    results = arguments[0]
    stages = {}
    for argument in arguments[1:]:
        stage, _, files = argument.partition("=")
        stages[int(stage)] = [name for name in files.split(",") if name]

    hashes = {}
    running = hashlib.sha256()
    for stage in range(1, max(stages) + 1):
        for name in sorted(stages.get(stage, [])):
            running.update(name.encode())
            if os.path.isfile(name):
                with open(name, "rb") as handle:
                    running.update(handle.read())
            else:
                # a view that a later stage reads may not be built yet
                running.update(b"missing")
        hashes[str(stage)] = running.hexdigest()

    record = os.path.join(results, "stage_inputs.json")
    stored = {}
    if os.path.isfile(record):
        with open(record) as handle:
            stored = json.load(handle)
    elif adopt:
        stored = dict(hashes)

    changed = next((stage for stage in sorted(hashes, key=int) if stored.get(stage) != hashes[stage]), None)
    os.makedirs(results, exist_ok=True)
    # in the past, so that what the flow writes next is newer
    now = time.time()
    for name in sorted(os.listdir(results)):
        path = os.path.join(results, name)
        parts = name.split("_")
        stage = int(parts[0]) if parts[0].isdigit() else 1
        removed_from = REMOVED_FROM.get(name, stage)
        if parts[0].isdigit() and changed is not None and removed_from >= int(changed):
            os.remove(path)
            continue
        # a copied result (3_place.odb) comes after its numbered steps, files of synthesis first
        step = int(parts[1]) if parts[0].isdigit() and len(parts) > 2 and parts[1].isdigit() else 5.5
        if not parts[0].isdigit():
            step = 0
        # the merged GDS is made from 6_final.def, and the final GDS from the merged one
        step = FINISH_ORDER.get(name, step)
        stamp = now - 100 + 10 * stage + step
        os.utime(path, (stamp, stamp))

    # the final report's log is the target of its step: after 6_1_fill, before 6_final.*,
    # or make runs the final report and the GDS merge again
    report_log = os.path.join(results.replace("/results/", "/logs/", 1), "6_report.log")
    if os.path.isfile(report_log) and (changed is None or int(changed) > 6):
        stamp = now - 100 + 60 + 5
        os.utime(report_log, (stamp, stamp))

    with open(record, "w") as handle:
        json.dump(hashes, handle, indent=1)
    state = "unchanged" if changed is None else f"changed from stage {changed}"
    print(f"stage_stamp: {results} {state}")


if __name__ == "__main__":
    main()
