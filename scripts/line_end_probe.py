#!/usr/bin/env python3
"""Write the scratch cases of run T10 into FOLDER/tests/cases, for runs outside the project's own cases."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import make_cases as cases  # noqa: E402

PITCH_ONE = 0x4000
PITCH_0875 = 0x3800


def rows(name, delay, longer, pattern, pitch, seed, drawn=True):
    """Blocks of one or two longer lines and a row of short lines, each short line ended by the next sync."""
    config = cases.base_config(seed, high=100 if drawn else 0x7FFF, low=50 if drawn else 0x7FFF)
    config.delay = [delay] * 3
    config.pitch = [pitch] * 3
    config.line_length = cases.line_length_for(config)
    lines, image = [], set()
    for index, row in enumerate(pattern):
        first = cases.WARM_LINES + len(lines)
        if drawn and index % 2 == 0:
            image |= cases.comb(first, first=20, teeth=33, step=4)
            lines += [(longer, 1), (longer, 1)]
        else:
            lines += [(longer, 1)]
        lines += [(short, 0) for short in row]
    lines.append((longer, 0))
    write(name, config, lines, seed, image if drawn else None)


def periods(name, delay, pitch, sequence, repeat, seed):
    """Lines of the given lengths, each ended by the next line's sync, with no drawing."""
    config = cases.base_config(seed, high=0x7FFF, low=0x7FFF)
    config.delay = [delay] * 3
    config.pitch = [pitch] * 3
    config.line_length = cases.line_length_for(config)
    lines = [(samples, 0) for samples in sequence] * repeat + [(config.line_length - 1, 0)]
    write(name, config, lines, seed, None)


def write(name, config, lines, seed, image):
    length = max(config.line_length - 1, max(samples for samples, _ in lines))
    layout = cases.line_end_layout(config, length, lines, seed)
    if image is None:
        scene = cases.Scene(config, layout, seed * 100 + 1, baseline=[200, 240, 180], noise=[1, 1, 1])
    else:
        scene = cases.line_end_scene(config, layout, seed * 100 + 1, image)
    lanes = scene.lanes()
    result = cases.simulate(config, lanes, layout, None)
    cases.write_case(name, config, lanes, layout, result, 1, None, 0)
    print(f"{name:16s} lines {len(result.lines):3d} pixels {len(result.pixels):5d} flags {result.flags:#06x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder that receives tests/cases/NAME")
    args = parser.parse_args()
    cases.ROOT = pathlib.Path(args.folder)
    random.seed(1)
    for short in (3, 8):
        rows(f"rows{short}", 511, 513, [[short] * 3] * 8, PITCH_ONE, 60 + short)
    rows("long1", 511, 513, [[1] * 20] * 3, PITCH_ONE, 71)
    rows("long3", 511, 513, [[3] * 12] * 3, PITCH_ONE, 73)
    rows("long3x4", 511, 513, [[3] * 4] * 6, PITCH_ONE, 75)
    rows("long3x5", 511, 513, [[3] * 5] * 6, PITCH_ONE, 76)
    rows("long16", 511, 513, [[16] * 12] * 3, PITCH_ONE, 77)
    rows("p0875_r333", 511, 513, [[3, 3, 3]] * 10, PITCH_0875, 64, drawn=False)
    rows("p0875_r111", 511, 513, [[1, 1, 1]] * 10, PITCH_0875, 62, drawn=False)
    periods("r24x3_184", 511, PITCH_0875, [24, 24, 24, 184], 8, 91)
    periods("r24x3_184p1", 511, PITCH_ONE, [24, 24, 24, 184], 8, 96)
    periods("r112", 511, PITCH_0875, [112], 24, 94)
    periods("r128", 511, PITCH_0875, [128], 24, 92)
    periods("r64p1", 511, PITCH_ONE, [64], 30, 95)


if __name__ == "__main__":
    main()
