#!/usr/bin/env python3
"""LMS passes of the reference model against a plant sampled part of a sample late.

The plant is the convergence run's (one pole at 0.2 a sample) behind the DAC's held output,
integrated in 20 steps a sample, and the monitor samples it FRACTION of a sample later than D
assumes. This is the residual that the calibration of C and D leaves (design review E4). The
figures are estimates from the model alone; no RTL runs here.

Usage: lms_residual.py MODEL_DIR
"""
import math
import sys

import numpy as np

sys.path.insert(0, sys.argv[1] if len(sys.argv) > 1 else "model")
import dunstable_model as model  # noqa: E402

STEPS = 20
POLE = 0.2
LOW = 80 * 128
HIGH = 400 * 128
LAG = 2
PASSES = 80


def white_shape(seed=3):
    bits = np.random.default_rng(seed).integers(0, 2, model.SHOT_SAMPLES)
    return [int(LOW + bit * (HIGH - LOW) + (n * 37) % 128) for n, bit in enumerate(bits)]


def passes(fraction):
    table = [model.pack_table_entry(128 * j, 128) for j in range(model.TABLE_ENTRIES)]
    datapath = model.Datapath(table, [model.pack_bank(white_shape())] * 4)
    datapath.idle_level = (LOW + HIGH) // 2
    decay = POLE ** (1.0 / STEPS)
    late_steps = int(round(fraction * STEPS))
    state = {"level": 0.0, "previous": None}

    # held DAC output through the pole, sampled late_steps after the code changes
    def plant(codes):
        samples = []
        for code in codes:
            previous = code if state["previous"] is None else state["previous"]
            level = state["level"]
            for step in range(STEPS):
                source = previous if step < late_steps else code
                level = source + (level - source) * decay
            state["level"] = level
            state["previous"] = code
            samples.append(min(4095, max(0, int(math.floor(level + 0.5)))))
        return samples

    monitor = plant(datapath.idle(64).code)
    results = []
    for _ in range(PASSES):
        start = len(monitor) - LAG
        shot = datapath.shot(0)
        monitor += plant(list(shot.code) + list(datapath.idle(64).code))
        record = monitor[start:start + model.SHOT_SAMPLES]
        result = model.lms_pass(shot.s[:512], shot.x[:512], record, LAG, 4096, 10, datapath.fir.active)
        datapath.fir.engine_write(result.taps)
        results.append(result)

        # the shot that takes the new set
        monitor += plant(list(datapath.shot(0).code) + list(datapath.idle(64).code))
    return results


def main():
    print("Estimate from the reference model: white drive, pole 0.2, mu 10, MON_SCALE 4096, %d passes" % PASSES)
    print("late by   LMS_ERROR pass 1   pass 10   pass 40   pass %d   lower by   taps after pass %d" % (PASSES, PASSES))
    for fraction in (0.0, 0.25, 0.5):
        results = passes(fraction)
        errors = [result.lms_error for result in results]
        print("%7.2f   %16d %9d %9d %9d %9.1f   %s" % (fraction, errors[0], errors[9], errors[39], errors[-1],
                                                    errors[0] / max(errors[-1], 1), " ".join(map(str, results[-1].taps))))


if __name__ == "__main__":
    main()
