import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import clu_model as model
import make_cases
import scenes

ROOT = make_cases.ROOT
FRAME_COLUMNS = 4096
FRAME_SLOTS = FRAME_COLUMNS * scenes.RINGS
STEP_COLUMNS = 512
NAME = "frame_4096"


def enclosure():
    # A round wall at 3 m, every slot a core point. Every 512 columns its lower half steps out to 3.3 m and comes
    # back in over 100 columns, so a cluster starts there and merges into the first, and the frame still closes one
    # cluster of all 262,144 slots, whose count saturates.
    grid = []
    for column in range(FRAME_COLUMNS):
        azimuth = scenes.column_azimuth(column, 0)
        slots = []
        for ring in range(scenes.RINGS):
            distance = 3.0
            if ring >= scenes.RINGS // 2:
                distance += 0.3 * max(0.0, 1.0 - (column % STEP_COLUMNS) / 100.0)
            point = (scenes.quantize(distance * math.cos(azimuth)),
                     scenes.quantize(distance * math.sin(azimuth)),
                     scenes.quantize(distance * math.tan(scenes.ring_elevation(ring))))
            slots.append((point, 70, "enclosure"))
        grid.append(slots)
    return grid


def case_frame_4096():
    after = scenes.scan([scenes.Ground(), scenes.Cylinder((7.0, 0.0), 0.06, top=0.5)], 8, -4, seed=901)
    beats = scenes.frame_beats(enclosure()) + scenes.frame_beats(after)

    def check(result):
        first = result.slots[:FRAME_SLOTS]
        make_cases.require(all(slot["class"] == model.CLASS_CORE for slot in first), "enclosure is not all core")
        make_cases.require(len(result.frames[0].columns) == FRAME_COLUMNS, "first frame is not 4,096 columns")
        kinds = [kind for points_before, kind, _ in make_cases.record_list(result) if points_before <= FRAME_SLOTS]
        steps = FRAME_COLUMNS // STEP_COLUMNS
        for kind, name in ((model.KIND_MERGE, "merge"), (model.KIND_RELEASE, "release")):
            make_cases.require(kinds.count(kind) == steps, f"enclosure has {kinds.count(kind)} {name} records")
        labels = {slot["label"] for slot in first}
        make_cases.require(len(labels) == steps + 1, f"enclosure carries {len(labels)} labels")
        counts = [word & model.COUNT_MAX for word in make_cases.close_words(result)]
        make_cases.require(model.COUNT_MAX in counts, "no close count saturates")
        ends = make_cases.end_words(result)
        make_cases.require([word & 0xFFF for word in ends] == [FRAME_COLUMNS - 1, len(after) - 1],
                           "end records give other last columns")
        make_cases.require(any(slot["class"] == model.CLASS_CORE for slot in result.slots[FRAME_SLOTS:]),
                           "frame after the enclosure has no cluster")

    return beats, check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench", "cases"))
    arguments = parser.parse_args()

    beats, check = case_frame_4096()
    result = model.run(beats)
    make_cases.require(not result.open_frame, f"{NAME}: the last frame is not closed")
    check(result)
    os.makedirs(arguments.out, exist_ok=True)
    make_cases.write_case(arguments.out, NAME, beats, result)
    print(f"{NAME}: {len(beats)} beats, {len(result.slots)} slots, {len(result.records)} record words")


if __name__ == "__main__":
    main()
