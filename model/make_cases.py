import argparse
import collections
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import clu_model as model
import scenes

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def frame_slot_names(grids):
    names = []
    for grid in grids:
        names += scenes.frame_names(grid)
    return names


def record_list(result):
    grouped = []
    words = []
    for points_before, tlast, word in result.records:
        words.append(word)
        if tlast:
            grouped.append((points_before, words[0] >> 29, words))
            words = []
    return grouped


def records_of(result, kind):
    return [words[0] for _, record_kind, words in record_list(result) if record_kind == kind]


def close_words(result):
    return records_of(result, model.KIND_CLOSE)


def end_words(result):
    return records_of(result, model.KIND_END)


def class_count(result, klass):
    return sum(1 for slot in result.slots if slot["class"] == klass)


def merge_burst(result, columns):
    per_column = collections.Counter()
    for points_before, kind, _ in record_list(result):
        if kind == model.KIND_MERGE:
            slot = result.slots[points_before - 1]
            per_column[(slot["frame"], slot["column"])] += 1
    return max((sum(per_column[(frame, first + offset)] for offset in range(columns))
                for frame, first in per_column), default=0)


def clipped_links(result, frame_number):
    # pairs that the far test keeps apart but that a lane clipping each difference to the largest radius before
    # squaring would link
    clip = math.isqrt(model.RADIUS_MAX)
    frame = result.frames[frame_number]
    slots = {(slot["column"], slot["ring"]): slot for slot in result.slots if slot["frame"] == frame_number}
    pairs = []
    for (column, ring), slot in slots.items():
        centre = slot["slot"]
        if not centre.returned:
            continue
        link = model.count_slot(frame, column, ring)["link"]
        for k, (dc, dr) in enumerate(model.WINDOW):
            other = model.window_slot(frame, column + dc, ring + dr)
            if other is None or link >> k & 1:
                continue
            differences = (other.x - centre.x, other.y - centre.y, other.z - centre.z)
            clipped = sum(min(abs(difference), clip) ** 2 for difference in differences)
            if clipped <= max(model.radius_decode(centre.code), model.radius_decode(other.code)):
                pairs.append((slot, slots[(column + dc, ring + dr)]))
    return pairs


# dense scene for the throughput run

def case_dense():
    objects = [
        scenes.Ground(),
        scenes.Wall((6.0, -5.0), (6.0, 5.0), top=1.5, intensity=80),
        scenes.Cylinder((5.6, -0.12), 0.05, top=0.8),
        scenes.Cylinder((5.7, 0.15), 0.05, top=0.2),
        scenes.Comb(5.0, 0.26, 0.34, 0.38, range(0, 60, 3)),
    ]
    grid = scenes.scan(objects, 120, -60, seed=101)
    beats = [scenes.write(model.REG_CORE_THRESHOLD, 4)] + scenes.frame_beats(grid)

    def check(result):
        core = class_count(result, model.CLASS_CORE)
        require(core >= 0.9 * len(result.slots), f"dense scene has only {core} core points")
        require(records_of(result, model.KIND_MERGE), "dense scene has no merge")

        # slats of the comb joined by its post
        burst = merge_burst(result, 8)
        require(burst >= 15, f"dense scene has at most {burst} merges within 8 columns")

    return beats, check, "wall, ground and two poles at 6 m, slatted comb at 5 m, core threshold 4"


# pole and wall, rain beside a car, open road, pedestrian

def case_scenes():
    # frame 0 takes a label for nearly every return, so that the pedestrian of frame 4 is labeled from
    # recycled labels
    clutter = scenes.scan([scenes.Ground(), scenes.Wall((60.0, -20.0), (60.0, 20.0), top=12.0)], 12, -6,
                          seed=201, rain=scenes.Rain(0.05))
    pole_and_wall = scenes.scan([
        scenes.Ground(),
        scenes.Wall((8.0, -0.06), (8.0, 5.0), top=1.0),
        scenes.Cylinder((8.0, -0.10), 0.06, top=0.6),
    ], 28, -14, seed=202)
    car_in_rain = scenes.scan([
        scenes.Ground(),
        scenes.Box((9.0, 0.0, -1.8), (13.5, 1.8, -0.3)),
    ], 28, -14, seed=203, rain=scenes.Rain(0.02, region=scenes.Box((8.4, -0.3, -1.5), (8.9, 0.3, 0.2)),
                                            region_rate=0.3))
    road = scenes.scan([scenes.Ground()], 16, -12, seed=204)
    pedestrian = scenes.scan([scenes.Ground(), scenes.Pedestrian((6.0, 0.0))], 24, -12, seed=205)

    # a mast at 328 m behind a billboard at 228 m, at full slope, so that the mast takes the largest radius
    far_pair = scenes.scan([scenes.Ground()], 6, -3, seed=206)
    for column in range(3):
        for ring in (19, 20, 21):
            far_pair[column][ring] = ((11383, 17 * (column - 2), 99 * (20 - ring)), 100, "billboard")
    far_pair[3][20] = ((16383, 10, 0), 100, "mast")
    grids = [clutter, pole_and_wall, car_in_rain, road, pedestrian, far_pair]

    beats = [
        scenes.write(model.REG_CORE_THRESHOLD, 0),
        scenes.write(model.REG_RADIUS_FLOOR, 0),
        scenes.write(model.REG_RADIUS_SLOPE, 0),
    ]
    first = scenes.frame_beats(clutter)
    first[1:1] = [
        scenes.write(model.REG_CORE_THRESHOLD, 6),
        scenes.write(model.REG_RADIUS_FLOOR, 5),
        scenes.write(model.REG_RADIUS_SLOPE, 24),
    ]
    beats += first
    for grid in grids[1:-1]:
        beats += scenes.frame_beats(grid)
    beats += [scenes.write(model.REG_RADIUS_FLOOR, 255), scenes.write(model.REG_RADIUS_SLOPE, 255)]
    beats += scenes.frame_beats(far_pair)
    names = frame_slot_names(grids)

    def check(result):
        require(records_of(result, model.KIND_MERGE), "no merge record")
        require(records_of(result, model.KIND_RELEASE), "no release record")
        require(not any(slot["label"] == model.OVERFLOW_LABEL for slot in result.slots), "labels ran out")

        # pole joins the wall
        merges, _ = track(result, names)
        require(any("pole" in merged and "wall" in root or "wall" in merged and "pole" in root
                    for merged, root in merges), "no merge between pole and wall")

        # droplets beside the car
        droplets = [slot["class"] for slot, name in zip(result.slots, names) if name == "droplet" and slot["frame"] == 2]
        require(model.CLASS_NOISE in droplets and model.CLASS_BORDER in droplets,
                "droplets beside the car are not both noise and border")

        # sky above the open road
        road_rings = [slot for slot in result.slots if slot["frame"] == 3 and slot["ring"] < 16]
        require(all(slot["class"] == model.CLASS_NO_RETURN for slot in road_rings), "upper rings of the road return")

        # pedestrian on recycled labels
        walker = {slot["label"] for slot, name in zip(result.slots, names)
                  if slot["frame"] == 4 and name == "pedestrian" and slot["label"]}
        allocated = result.linker.allocations
        require(len(allocated) > model.LAST_LABEL, "labels never wrapped")
        recycled = set(allocated[model.LAST_LABEL:])
        require(walker and walker <= recycled, "pedestrian not on recycled labels")

        # border points on adjacent rings ahead of one core point
        require(adjacent_ring_pairs(result), "no border points on adjacent rings share a later core point")

        # mast and billboard kept apart only by the far test
        pairs = clipped_links(result, 5)
        require(pairs, "no pair in frame 5 that clipped differences would link")
        for pair in pairs:
            mast, billboard = sorted(pair, key=lambda slot: model.radius_decode(slot["slot"].code), reverse=True)
            require(model.radius_decode(mast["slot"].code) == model.RADIUS_MAX, "far point lacks the largest radius")
            require(mast["class"] == model.CLASS_ISOLATED and billboard["class"] == model.CLASS_CORE,
                    "a clipped link would not change the far point's class")

    return beats, check, "clutter, pole into wall, droplets beside a car, open road, pedestrian, far pair"


def adjacent_ring_pairs(result):
    by_target = collections.defaultdict(list)
    for frame, position, target, _, root in result.linker.border_ahead:
        by_target[(frame, target)].append((position, root))
    pairs = []
    for key, points in by_target.items():
        for (a, root_a), (b, root_b) in zip(points, points[1:]):
            if a[0] == b[0] and abs(a[1] - b[1]) == 1 and root_a == root_b:
                pairs.append((key, a, b))
    return pairs


# registers and the frame copy

def config_scene(seed):
    objects = [scenes.Ground(), scenes.Wall((20.0, -2.0), (20.0, 2.0), top=3.0),
               scenes.Cylinder((12.0, 0.02), 0.08, top=1.0)]
    return scenes.scan(objects, 12, -6, seed=seed, rain=scenes.Rain(0.04))


def config_beats(mid_frame_packet_late=True):
    beats = []
    for address in list(range(8)) + [31]:
        beats.append(scenes.read(address))

    # register writes, masks and ignored addresses
    beats += [
        scenes.write(model.REG_CORE_THRESHOLD, 0xFFE7),
        scenes.write(model.REG_NOISE_THRESHOLD, 0x0024),
        scenes.write(model.REG_INTENSITY_THRESHOLD, 0x1F10),
        scenes.write(model.REG_RADIUS_FLOOR, 0),
        scenes.write(model.REG_RADIUS_SLOPE, 0x0130),
        scenes.write(model.REG_IDENTITY, 0x1234),
        scenes.write(9, 0x00FF),
    ]
    beats += [scenes.read(address) for address in range(7)] + [scenes.read(9)]
    beats += [
        scenes.write(model.REG_CORE_THRESHOLD, 6),
        scenes.write(model.REG_NOISE_THRESHOLD, 3),
        scenes.write(model.REG_INTENSITY_THRESHOLD, 12),
        scenes.write(model.REG_RADIUS_FLOOR, 5),
        scenes.write(model.REG_RADIUS_SLOPE, 24),
    ]

    # frame 0 ends with a short column for the status flags
    frame0 = scenes.frame_beats(config_scene(301))
    cut = 11 * 64 + 40
    word, _, _ = frame0[cut - 1]
    frame0 = frame0[:cut - 1] + [(word, 2, 1)]
    beats += frame0
    beats += [
        scenes.read(model.REG_STATUS),
        scenes.write(model.REG_STATUS, 0x0),
        scenes.read(model.REG_STATUS),
        scenes.write(model.REG_STATUS, 0x2),
        scenes.read(model.REG_STATUS),
    ]

    # threshold and slope change in the middle of frame 1
    change = [scenes.write(model.REG_CORE_THRESHOLD, 4), scenes.write(model.REG_RADIUS_SLOPE, 40),
              scenes.read(model.REG_CORE_THRESHOLD), scenes.read(model.REG_RADIUS_SLOPE)]
    frame1 = scenes.frame_beats(config_scene(302))
    if mid_frame_packet_late:
        frame1[6 * 64 + 17:6 * 64 + 17] = change
    else:
        frame1 = change + frame1
    beats += frame1
    beats += scenes.frame_beats(config_scene(302))
    beats += [scenes.read(address) for address in range(7)]
    return beats


def case_config():
    beats = config_beats()

    def check(result):
        early = model.run(config_beats(mid_frame_packet_late=False))
        classes = [[slot["class"] for slot in run.slots if slot["frame"] == number]
                   for run in (result, early) for number in (1, 2)]
        require(classes[0] != classes[2], "the mid-frame change would not alter frame 1")
        require(classes[0] != classes[1], "frames 1 and 2 do not differ")
        require(classes[1] == classes[3], "frame 2 depends on where the change was made")

    return beats, check, "register reads and writes, status clear, threshold and slope change mid-frame"


# label exhaustion

def case_exhaustion():
    # each sign grows taller while no label is free, so that its new top rings take the overflow label
    # before they link to the sign's own label
    objects = [
        scenes.Wall((5.0, -0.1), (5.0, 0.3), bottom=0.12, top=0.27, name="sign a"),
        scenes.Wall((5.0, 0.011), (5.0, 0.3), bottom=0.27, top=0.53, name="sign a"),
        scenes.Wall((5.6, -0.1), (5.6, 0.3), bottom=-0.65, top=-0.48, name="sign b"),
        scenes.Wall((5.6, 0.013), (5.6, 0.3), bottom=-0.48, top=-0.18, name="sign b"),
    ]
    snow = scenes.Rain(0.97, near=6.0, far=40.0, intensity=(20, 60))

    # snow starts in column 4, so that the first labels are taken 4 columns behind their sweep slots and live
    # about 12 columns
    main = scenes.scan(objects, 4, -12, seed=401) + scenes.scan(objects, 20, -8, seed=402, rain=snow)
    quiet = [scenes.scan([scenes.Cylinder((5.0, 0.0), 0.05, top=0.3)], 1, 0, seed=403 + index) for index in range(3)]
    grids = [main] + quiet

    beats = [
        scenes.write(model.REG_CORE_THRESHOLD, 0),
        scenes.write(model.REG_RADIUS_FLOOR, 3),
        scenes.write(model.REG_RADIUS_SLOPE, 0),
    ]
    beats += scenes.frame_beats(main)
    beats += scenes.frame_beats(quiet[0])
    beats += scenes.frame_beats(quiet[1])
    last = scenes.frame_beats(quiet[2])
    last[1:1] = [scenes.read(model.REG_STATUS), scenes.write(model.REG_STATUS, 1), scenes.read(model.REG_STATUS)]
    beats += last
    names = frame_slot_names(grids)

    def check(result):
        _, clusters = track(result, names)
        require(not any({"sign a", "sign b"} <= cluster for cluster in clusters), "a cluster holds both signs")
        overflow = [slot for slot in result.slots if slot["label"] == model.OVERFLOW_LABEL]
        require(overflow, "labels never ran out")
        require(end_words(result)[0] >> 28 & 1, "end record lacks the overflow flag")
        require(result.readback[0] & 1 and not result.readback[1] & 1, "status overflow flag not read back")
        named = [(word >> 18) & 0x1FF for word in records_of(result, model.KIND_MERGE)]
        named += [word & 0x1FF for word in records_of(result, model.KIND_MERGE) + records_of(result, model.KIND_RELEASE)]
        named += [(word >> 20) & 0x1FF for word in close_words(result)]
        require(model.OVERFLOW_LABEL not in named, "a record names the overflow label")
        for sign in ("sign a", "sign b"):
            labels = {slot["label"] for slot, name in zip(result.slots, names) if name == sign}
            require(model.OVERFLOW_LABEL in labels and labels - {model.OVERFLOW_LABEL},
                    f"{sign} lacks overflow or ordinary labels")

    return beats, check, "snow at core threshold 0 behind two signs, three quiet frames, status read"


# label exhaustion with border points

HUB_SPOKES = [(15, 13, 0), (15, -6, 11), (15, -6, -11)]


def hub_grid(columns, lead, probe_column):
    # Every dim hub at 6.2 m has three bright points 20 units away and farther out, whose radius reaches the hub
    # while the hub's own radius falls just short of them, so each bright point is a core point of its own and
    # the hub is noise. That takes a label for three slots in four at core threshold 1.
    grid = [[None] * scenes.RINGS for _ in range(columns)]
    hub = 0
    for column in range(lead, columns - 1, 2):
        for pair in range(scenes.RINGS // 2):
            centre = (310, 0, 50 * (hub % 256) - 6400)
            hub += 1
            grid[column][2 * pair + 1] = (centre, 5, "hub")
            spokes = ((column, 2 * pair), (column + 1, 2 * pair), (column + 1, 2 * pair + 1))
            for (spoke_column, spoke_ring), offset in zip(spokes, HUB_SPOKES):
                grid[spoke_column][spoke_ring] = (tuple(a + b for a, b in zip(centre, offset)), 100, "bright")

    # A chain at 200 m in ring 61, one point every four columns, keeps its label from the first column on. The
    # probe at 188 m in ring 62 links to the chain point above it and to a point in ring 63 two columns back,
    # both 600 units away, which is inside their radius and outside its own.
    for column in range(probe_column % 4, columns, 4):
        grid[column][61] = ((10000, 300 * (((column - probe_column) // 4) % 2), 0), 100, "chain")
    grid[probe_column][62] = ((9400, 0, 0), 100, "probe")
    grid[probe_column - 2][63] = ((10000, 0, 0), 100, "late core")
    return grid


def case_overflow():
    # The late core point is linked in the last slot of a column whose sweep label is 511, while no label is
    # free, so it takes the overflow label and no retirement in its own slot can free one.
    probe_column = 17
    grid = hub_grid(36, 3, probe_column)
    beats = [
        scenes.write(model.REG_CORE_THRESHOLD, 1),
        scenes.write(model.REG_RADIUS_FLOOR, 3),
        scenes.write(model.REG_RADIUS_SLOPE, 255),
    ]
    beats += scenes.frame_beats(grid)
    names = frame_slot_names([grid])

    def check(result):
        frame = result.frames[0]
        classes = collections.Counter(slot["class"] for slot, name in zip(result.slots, names) if name == "hub")
        require(set(classes) == {model.CLASS_NOISE}, f"hubs are {dict(classes)}")
        require(end_words(result)[0] >> 28 & 1, "labels never ran out")

        # border points whose first linked core neighbor is earlier and holds the overflow label, while a later
        # linked core neighbor, earlier than the point itself, holds a label
        shadowed = []
        for slot in result.slots:
            if slot["class"] != model.CLASS_BORDER:
                continue
            column, ring = slot["column"], slot["ring"]
            link = model.count_slot(frame, column, ring)["link"]
            linked = []
            for k, (dc, dr) in enumerate(model.WINDOW):
                other = column + dc, ring + dr
                if link >> k & 1 and 0 <= other[0] < len(grid) and 0 <= other[1] < scenes.RINGS:
                    neighbor = result.slots[other[0] * scenes.RINGS + other[1]]
                    if neighbor["class"] == model.CLASS_CORE:
                        linked.append((k, neighbor["label"]))
            if (linked and linked[0][0] < model.EARLIER_SLOTS and linked[0][1] == model.OVERFLOW_LABEL
                    and any(k < model.EARLIER_SLOTS and model.Linker.present(label) for k, label in linked[1:])):
                require(slot["label"] == model.OVERFLOW_LABEL, "a border point behind an overflow core is labeled")
                shadowed.append(slot)
        require(shadowed, "no border point has an overflow core first and a labeled core after it")

    return beats, check, "hubs at core threshold 1 run the labels out; a border point's first core holds label 511"


def track(result, names):
    # apply the records as a tracker does, each label gathering the objects of its points
    members = collections.defaultdict(set)
    merges = []
    clusters = []
    records = record_list(result)
    position = 0
    for index in range(len(result.slots) + 1):
        while position < len(records) and records[position][0] <= index:
            _, kind, words = records[position]
            if kind == model.KIND_MERGE:
                merged, root = (words[0] >> 18) & 0x1FF, words[0] & 0x1FF
                merges.append((set(members[merged]), set(members[root])))
                members[root] |= members.pop(merged, set())
            elif kind == model.KIND_RELEASE:
                members.pop(words[0] & 0x1FF, None)
            elif kind == model.KIND_CLOSE:
                clusters.append(members.pop((words[0] >> 20) & 0x1FF, set()))
            position += 1
        if index < len(result.slots):
            label = result.slots[index]["label"]
            if label and label != model.OVERFLOW_LABEL and names[index]:
                members[label].add(names[index])
    return merges, clusters + list(members.values())


# malformed input

def malformed_scene(seed, columns):
    objects = [scenes.Ground(), scenes.Wall((6.0, -2.0), (6.0, 2.0), top=2.0)]
    return scenes.frame_beats(scenes.scan(objects, columns, -columns // 2, seed=seed))


def case_malformed():
    beats = []
    status = [scenes.read(model.REG_STATUS), scenes.write(model.REG_STATUS, 0xF)]

    # short column in the middle of frame 0
    frame = malformed_scene(501, 6)
    end = 2 * 64 + 40
    word, user, _ = frame[end - 1]
    frame = frame[:end - 1] + [(word, user, 1)] + frame[3 * 64:]
    beats += frame + status

    # long column, five extra points, the last with tlast
    frame = malformed_scene(502, 6)
    column = 3 * 64
    frame[column + 63] = (frame[column + 63][0], 0, 0)
    extra = [(frame[column + 10][0], 0, 0)] * 4 + [(frame[column + 11][0], 0, 1)]
    frame = frame[:column + 64] + extra + frame[column + 64:]
    beats += frame + status

    # frame without tuser[0]
    frame = malformed_scene(503, 5)
    frame[0] = (frame[0][0], 0, frame[0][2])
    beats += frame + status

    # tuser[0] in mid-frame
    frame = malformed_scene(504, 5)
    position = 2 * 64 + 10
    frame[position] = (frame[position][0], 1, frame[position][2])
    beats += frame + status

    # long last column whose frame end arrives on a discarded point
    frame = malformed_scene(505, 5)
    column = 4 * 64
    frame[column + 63] = (frame[column + 63][0], 0, 0)
    frame += [(frame[column + 5][0], 0, 0), (frame[column + 6][0], 1, 0), (frame[column + 7][0], 2, 0)]
    beats += frame + status

    # short last column ended by tuser[1]
    frame = malformed_scene(506, 4)
    end = 3 * 64 + 31
    word, _, _ = frame[end - 1]
    frame = frame[:end - 1] + [(word, 2, 0)]
    beats += frame + status

    # a well-formed frame after it all
    beats += malformed_scene(507, 4) + [scenes.read(model.REG_STATUS)]

    expected = [
        model.STATUS_SHORT,
        model.STATUS_LONG,
        model.STATUS_FRAMING,
        model.STATUS_FRAMING,
        model.STATUS_LONG | model.STATUS_FRAMING,
        model.STATUS_SHORT,
        0,
    ]

    def check(result):
        flags = [(word >> 25) & 0xF for word in end_words(result)]
        flags = [((value >> 3) & 1) * model.STATUS_OVERFLOW | ((value >> 2) & 1) * model.STATUS_SHORT
                 | ((value >> 1) & 1) * model.STATUS_LONG | (value & 1) * model.STATUS_FRAMING for value in flags]
        require(flags == expected, f"end record flags {flags}, expected {expected}")
        require([word & 0xF for word in result.readback] == expected, "status reads differ from the frame flags")
        columns = collections.Counter(slot["frame"] for slot in result.slots)
        require([columns[frame] // 64 for frame in range(7)] == [6, 6, 5, 5, 5, 4, 4], "column counts are off")

    return beats, check, "short column, long column, missing and extra tuser[0], frame end on a discarded point"


# sparse scene for the interlock, with radius probes between its two frames

def three_square_sum(total):
    # every total not of the form 4^a (8b + 7) is a sum of three squares
    while total and total % 4 == 0:
        total //= 4
    return total % 8 != 7


def three_squares(total, rng):
    top = math.isqrt(total)
    first = rng.randint(0, top)
    for a in list(range(first, -1, -1)) + list(range(top, first, -1)):
        rest = total - a * a
        b = math.isqrt(rest)
        while 2 * b * b >= rest:
            c = math.isqrt(rest - b * b)
            if c * c == rest - b * b:
                vector = [a, b, c]
                rng.shuffle(vector)
                return tuple(value * rng.choice((-1, 1)) for value in vector)
            b -= 1
    raise CaseError(f"{total} is no sum of three squares")


def decoded_radius(x, y, floor, slope):
    return model.radius_decode(model.radius_code(model.radius_raw(x, y, floor, slope)))


def radius_probes(columns, floor, slope, seed):
    # Every probe point p has a partner in the next ring at the largest sum of three squares not above its decoded
    # radius D(p), and one in the ring before at the smallest sum beyond it. At core threshold 2 and noise
    # threshold 1 a dim p is then border or isolated, and a radius one code step off makes it noise or core.
    rng = random.Random(seed)
    grid = []
    for column in range(columns):
        slots = [None] * scenes.RINGS
        for ring in range(1, scenes.RINGS - 1, 3):
            # near probes give small exponents, where a few units of range squared change the code
            reach = rng.choice((600, 3000, 6000, 15300))
            while True:
                x = rng.randint(-reach, reach)
                y = rng.randint(-reach, reach)
                z = rng.randint(-3000, 3000)
                radius = decoded_radius(x, y, floor, slope)
                inside = next(total for total in range(radius, -1, -1) if three_square_sum(total))
                outside = next(total for total in range(radius + 1, radius + 8) if three_square_sum(total))
                steps = [three_squares(outside, rng), three_squares(inside, rng)]
                partners = [tuple(a + b for a, b in zip((x, y, z), step)) for step in steps]
                if all(abs(value) <= 16383 for partner in partners for value in partner):
                    break
            slots[ring - 1] = (partners[0], 100, "probe partner")
            slots[ring] = ((x, y, z), 5, "probe")
            slots[ring + 1] = (partners[1], 100, "probe partner")
        grid.append(slots)
    return grid


def case_sparse():
    objects = [
        scenes.Ground(near=4.0, far=14.0, intensity=12, dropout=0.6),
        scenes.Cylinder((25.0, -0.1), 0.08, top=3.0),
        scenes.Cylinder((40.0, 0.6), 0.1, top=4.0),
        scenes.Box((18.0, 0.2, -1.8), (22.0, 2.0, -0.4)),
    ]
    grids = [scenes.scan(objects, 24, -12, seed=601 + index, rain=scenes.Rain(0.01)) for index in range(2)]

    # The probe frames hold eight columns, so that the first frame's last column sits in the line buffer bank of
    # the last frame's second column. At the sensor's rate that column is still being filled when counting
    # reaches the frame, and a stale last-column mark there must not count as a frame end.
    probes = [radius_probes(4, 1, 255, seed=611), radius_probes(4, 5, 24, seed=612)]

    # registers of each frame, written ahead of it or after the first point of the frame before
    beats = scenes.frame_beats(grids[0])
    beats += [
        scenes.write(model.REG_CORE_THRESHOLD, 2),
        scenes.write(model.REG_NOISE_THRESHOLD, 1),
        scenes.write(model.REG_RADIUS_FLOOR, 1),
        scenes.write(model.REG_RADIUS_SLOPE, 255),
    ]
    first = scenes.frame_beats(probes[0])
    first[1:1] = [scenes.write(model.REG_RADIUS_FLOOR, 5), scenes.write(model.REG_RADIUS_SLOPE, 24)]
    second = scenes.frame_beats(probes[1])
    second[1:1] = [scenes.write(model.REG_CORE_THRESHOLD, 6), scenes.write(model.REG_NOISE_THRESHOLD, 3)]
    beats += first + second + scenes.frame_beats(grids[1])
    names = frame_slot_names([grids[0]] + probes + [grids[1]])

    def check(result):
        scene = [slot for slot in result.slots if slot["frame"] in (0, 3)]
        returned = sum(1 for slot in scene if slot["class"] != model.CLASS_NO_RETURN)
        require(returned < 0.35 * len(scene), f"sparse scene returns {returned} points")
        require(any(slot["class"] == model.CLASS_CORE for slot in scene), "sparse scene has no cluster")

        # each probe counts its inner partner alone, and the two partners straddle its radius
        probes_seen = 0
        for index, name in enumerate(names):
            if name != "probe":
                continue
            probes_seen += 1
            slot = result.slots[index]
            require(slot["count"] == 1 and slot["class"] in (model.CLASS_BORDER, model.CLASS_ISOLATED),
                    f"probe at frame {slot['frame']} column {slot['column']} ring {slot['ring']} "
                    f"counts {slot['count']}")
            centre = slot["slot"]
            radius = model.radius_decode(centre.code)
            for offset, inside in ((1, True), (-1, False)):
                partner = result.slots[index + offset]["slot"]
                distance = (partner.x - centre.x) ** 2 + (partner.y - centre.y) ** 2 + (partner.z - centre.z) ** 2
                require((distance <= radius) == inside, "probe partner on the wrong side of the radius")
        require(probes_seen == 8 * 21, f"{probes_seen} probes")

    return beats, check, "far poles and a car, ground in a band, 1% rain, two frames of radius probes between them"


# one cluster of more than 4,096 points, then a frame long enough to cross column 256

LONG_COLUMNS = 260


def case_wall():
    wall = scenes.scan([scenes.Ground(), scenes.Wall((4.0, -5.0), (4.0, 5.0), top=1.0)], 72, -36, seed=701)

    # The flag, mask and sweep rings wrap many times over the long frame, and its columns set bits 7 and 8, which
    # no other case reaches and which enter the choice of a column's flag memory.
    start = -LONG_COLUMNS // 2
    long_frame = scenes.scan([
        scenes.Ground(),
        scenes.Wall((60.0, -40.0), (60.0, 40.0), top=12.0),
        scenes.Pedestrian(scenes.on_bearing(120, start, 6.0)),
        scenes.Pedestrian(scenes.on_bearing(244, start, 9.0)),
    ], LONG_COLUMNS, start, seed=702, rain=scenes.Rain(0.05))
    beats = scenes.frame_beats(wall) + scenes.frame_beats(long_frame)

    def check(result):
        counts = [word & 0x3FFFF for word in close_words(result)]
        require(max(counts) > 4095, f"largest close count {max(counts)}")

        columns = 1 + max(slot["column"] for slot in result.slots if slot["frame"] == 1)
        require(columns >= 257, f"long frame has {columns} columns")

        # records that arise inside the long frame, ahead of its closing sweep
        first, last = len(wall) * scenes.RINGS, len(result.slots)
        inside = [(kind, words) for points_before, kind, words in record_list(result) if first < points_before < last]
        kinds = collections.Counter(kind for kind, _ in inside)
        for kind, name in ((model.KIND_MERGE, "merge"), (model.KIND_CLOSE, "close"), (model.KIND_RELEASE, "release")):
            require(kinds[kind], f"long frame has no {name} record before its end")
        late = [words for kind, words in inside if kind == model.KIND_CLOSE and words[1] & 0xFFF >= 256]
        require(late, "long frame closes no cluster past column 255")

    return beats, check, "wall at 4 m across all rings, then 260 columns of wall at 60 m, two pedestrians and 5% rain"


# short case for the bench's reset run

def case_reset():
    objects = [scenes.Ground(), scenes.Cylinder((7.0, 0.0), 0.06, top=0.5)]
    beats = scenes.frame_beats(scenes.scan(objects, 8, -4, seed=801))

    def check(result):
        require(len(result.slots) <= 1024, "reset case too long")
        require(class_count(result, model.CLASS_CORE), "reset case has no cluster")

    return beats, check, "pole on the ground, one frame"


CASES = [
    ("dense", case_dense),
    ("scenes", case_scenes),
    ("config", case_config),
    ("exhaustion", case_exhaustion),
    ("overflow", case_overflow),
    ("malformed", case_malformed),
    ("sparse", case_sparse),
    ("wall", case_wall),
    ("reset", case_reset),
]


# files

def hex_file(path, entries, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(entries):0{digits}x}\n")
        for entry in entries:
            handle.write(f"{entry:0{digits}x}\n")


def write_case(directory, name, beats, result):
    inputs = [(tuser << 65) | (tlast << 64) | tdata for tdata, tuser, tlast in beats]
    points = [(tlast << 64) | word for word, tlast in result.points]
    records = [(points_before << 36) | (tlast << 32) | word for points_before, tlast, word in result.records]
    hex_file(os.path.join(directory, f"{name}.in.hex"), inputs, 17)
    hex_file(os.path.join(directory, f"{name}.pt.hex"), points, 17)
    hex_file(os.path.join(directory, f"{name}.rec.hex"), records, 15)
    hex_file(os.path.join(directory, f"{name}.rb.hex"), result.readback, 8)


def summary_row(name, description, beats, result):
    classes = collections.Counter(slot["class"] for slot in result.slots)
    kinds = collections.Counter(word >> 29 for _, tlast, word in result.records if tlast)
    labels = {slot["label"] for slot in result.slots if slot["label"]}
    return [
        name,
        str(len(beats)),
        str(len(result.slots)),
        str(len(result.frames)),
        " / ".join(str(classes[klass]) for klass in range(5)),
        str(len(labels - {model.OVERFLOW_LABEL})) + (" + 511" if model.OVERFLOW_LABEL in labels else ""),
        " / ".join(str(kinds[kind]) for kind in (1, 2, 3, 4)),
        str(len(result.readback)),
        description,
    ]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


README_HEAD = """Test cases
==========

These files are generated by ``python3 model/make_cases.py`` from the scene generators and the reference model in
``model/``, and must not be edited by hand. ``python3 model/check_cases.py`` regenerates them into ``build/model/``
and fails on any difference from the committed files. The identity register in the read-back files is that of
{lanes} distance lanes, so the cases are regenerated with ``--lanes`` when LANES changes.

Case ``frame_4096``, a frame of 4,096 columns, is too large to keep here. ``python3 model/make_frame_case.py`` writes
it in the same format to ``build/bench/cases``, where the bench reads it.

Every file is read with ``$readmemh`` from the project root as ``tests/cases/<case>.<kind>.hex``. Entry 0 holds the
number of entries that follow, in the same width, and each following line holds one entry.

==============  ==========  =======================================================================================
File            Width       Entry
==============  ==========  =======================================================================================
``.in.hex``     68 bits     ``{{1'b0, tuser[1:0], tlast, tdata[63:0]}}``, the input beats in order
``.pt.hex``     68 bits     ``{{3'b0, tlast, tdata[63:0]}}``, the expected labeled point words in order
``.rec.hex``    60 bits     ``{{points_before[23:0], 3'b0, tlast, tdata[31:0]}}``, the expected linker records in order
``.rb.hex``     32 bits     the expected read-back words in order
==============  ==========  =======================================================================================

``points_before`` is the number of labeled points that must have been accepted before the record word may leave.
For a record of the sweep step at slot k (counted from 0 at the start of the case) it is k, for a merge record that
arises while slot k is linked it is k + 1, and for the closing sweep and the end record of a frame it is the number of
slots up to the end of that frame. A case starts right after
``rst_n`` with the registers at their reset values.

Cases
-----

Slots count every labeled point word, filler slots included. Classes are given as no return / noise / isolated /
border / core, and records as merge / release / close / end. Labels counts the distinct labels carried by points.

"""


def generate(directory, lanes):
    os.makedirs(directory, exist_ok=True)
    rows = [["Case", "Beats", "Slots", "Frames", "Classes", "Labels", "Records", "Reads", "Scene"]]
    for name, builder in CASES:
        beats, check, description = builder()
        result = model.run(beats, lanes=lanes)
        require(not result.open_frame, f"{name}: the last frame is not closed")
        try:
            check(result)
        except CaseError as error:
            raise CaseError(f"{name}: {error}") from None
        write_case(directory, name, beats, result)
        rows.append(summary_row(name, description, beats, result))
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(README_HEAD.format(lanes=lanes))
        handle.write(table(rows) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=model.LANES)
    arguments = parser.parse_args()
    rows = generate(arguments.out, arguments.lanes)
    print(table(rows))


if __name__ == "__main__":
    main()
