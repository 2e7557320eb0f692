#!/usr/bin/env python3
import argparse
import json
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.normpath(os.path.join(here, "..", "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

import mctf_model as model  # noqa: E402

CASES = ("grain", "onebin", "keep", "workload", "edges")


def solver_inputs(grain):
    return {
        "no_pick": 0,
        "count_threshold": grain.count_threshold & 0xFFFFFF,
        "pivot_min": grain.pivot_min & 0xFFFFFFFF,
        "previous_coefficients": list(grain.coef),
        "previous_shift": grain.shift[0] | grain.shift[1] << 2 | grain.shift[2] << 4,
        "previous_scale": list(grain.scale),
        "sums": [list(sums) for sums in grain.sums],
        "histogram": [(count << 40) | energy for energy, count in zip(grain.energy, grain.count)],
    }


def solver_results(grain):
    return {
        "coefficients": list(grain.coef),
        "shift": grain.shift[0] | grain.shift[1] << 2 | grain.shift[2] << 4,
        "scale": list(grain.scale),
        "status": grain.status,
    }


def run_case(folder):
    captured = []
    publish = model.Grain.publish

    # record what the solver sees at each publication and what the model publishes
    def recorded(grain, picks):
        inputs = solver_inputs(grain)
        publish(grain, picks)
        inputs["model"] = solver_results(grain)
        captured.append(inputs)

    model.Grain.publish = recorded
    try:
        simulator = model.Model()
        for word in model.until_terminator(model.read_hex(os.path.join(folder, "config.hex")), (1 << 64) - 1):
            simulator.write(word >> 32, word & model.MASK32)
        memory = model.read_hex(os.path.join(folder, "mem.hex"))
        blocks = model.until_terminator(model.read_hex(os.path.join(folder, "blk.hex")), model.MASK32)
        vectors = model.until_terminator(model.read_hex(os.path.join(folder, "mv.hex")), (1 << 33) - 1)
        simulator.run(memory, blocks, vectors)
    finally:
        model.Grain.publish = publish
    return captured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--out", default=os.path.join(here, "frame_cases.json"))
    arguments = parser.parse_args()
    frames = []
    for name in CASES:
        for index, inputs in enumerate(run_case(os.path.join(arguments.cases, name))):
            inputs["name"] = f"{name}_frame{index + 1}"
            frames.append(inputs)
            print(f"{inputs['name']}: status {inputs['model']['status']:05b}")
    with open(arguments.out, "w") as handle:
        json.dump({"generated_by": "make_frame_cases.py from the bench cases and the reference model",
                   "frames": frames}, handle, separators=(",", ":"))
        handle.write("\n")


if __name__ == "__main__":
    main()
