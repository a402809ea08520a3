#!/usr/bin/env python3
"""Writes the stimulus, expected output and expected records of the reset-during-write simulation."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases as gc
import moco_model as mm


HEADER = "// written by model/rdc_case.py from the reference model"


# Before the reset the settings turn records on, and a template and one frame
# at full rate follow. After a rst_n come a new template and a new frame of
# the same scene.
def before():
    rng = gc.Random(201)
    scene = gc.Scene(21)
    s = gc.Stimulus()
    s.config(mm.config_word(record_en=1))
    s.template(scene.template())
    dy, dx = gc.smooth_motion(rng, 3.0)
    s.frame(scene.image(dy, dx, rng, scene.activity(rng)))
    return s


def after():
    rng = gc.Random(202)
    scene = gc.Scene(21)
    s = gc.Stimulus()
    s.template(scene.template())
    dy, dx = gc.smooth_motion(rng, 2.5)
    s.frame(scene.image(dy + 1.0, dx - 1.5, rng, scene.activity(rng)))
    return s


PHASES = {"before": before, "after": after}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--folder", type=pathlib.Path, required=True, help="folder for before/ and after/")
    args = parser.parse_args()

    for name, make in PHASES.items():
        stimulus = make()
        sections = mm.Moco().run(stimulus.words + [(mm.OP_END, 0)])
        if len(sections) != 1:
            raise ValueError(f"{name}: the stimulus must not hold a reset")
        records = sections[0].records()
        ops, words = sections[0].out_beats()
        end = [f"{mm.OP_END:02X}00000000"]
        stim = [f"{op:02X}{word:08X}" for op, word in stimulus.words] + end
        out = gc.hex_lines(ops.tolist(), words.tolist()) + end
        rec = [f"{last:02X}{word:08X}" for last, word in records] + end
        folder = args.folder / name
        folder.mkdir(parents=True, exist_ok=True)
        for file, lines in (("stim.hex", stim), ("exp_out.hex", out), ("exp_rec.hex", rec)):
            (folder / file).write_text("\n".join([HEADER] + lines) + "\n")
        print(f"{name}: {len(stimulus.words)} stimulus words, {len(ops)} output beats, {len(records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
