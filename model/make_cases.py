#!/usr/bin/env python3
# ============================================================================
# make_cases.py                       Generates the test cases in tests/cases/
# ============================================================================

import argparse
import json
import os
import shutil
import sys

import numpy as np

import aqm_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

# ----------------------------------------------------------------------------
# File widths in hex digits
# ----------------------------------------------------------------------------

DIGITS = {
    "header": 8,
    "settings": 16,
    "beats": 21,
    "records": 16,
    "offsets": 9,
    "frame_beats": 8,
    "errors": 8,
}

TLAST_BIT = 80
TUSER_BIT = 81
ERROR_TUSER_BIT = 24


class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.seed = seed
        self.frames = []
        self.errors = []
        self.notes = {}

    def add_frame(self, source, previous, settings, content):
        height = model.BLOCK * settings.height
        width = model.BLOCK * settings.width
        source = np.asarray(source, dtype=np.int64)
        previous = np.asarray(previous, dtype=np.int64)
        assert source.shape == (height, width) and previous.shape == source.shape
        assert source.min() >= 0 and source.max() <= model.PIXEL_MAX
        assert previous.min() >= 0 and previous.max() <= model.PIXEL_MAX
        self.frames.append((source, previous, settings, content))


# ----------------------------------------------------------------------------
# Picture content
# ----------------------------------------------------------------------------

def to_pixels(image):
    return np.clip(np.rint(image), 0, model.PIXEL_MAX).astype(np.int64)


def natural_canvas(rng, height, width):
    """Gradients, textured regions and a few edges, without noise."""
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    image = (rng.uniform(250, 650)
             + rng.uniform(-200, 200) * x / max(width, 256)
             + rng.uniform(-200, 200) * y / max(height, 256))

    # slow shading
    for _ in range(3):
        angle = rng.uniform(0, np.pi)
        period = rng.uniform(60, 240)
        phase = rng.uniform(0, 2 * np.pi)
        position = x * np.cos(angle) + y * np.sin(angle)
        image += rng.uniform(30, 110) * np.sin(2 * np.pi * position / period + phase)

    # texture under a smooth mask
    mask_angle = rng.uniform(0, np.pi)
    mask_position = x * np.cos(mask_angle) + y * np.sin(mask_angle)
    mask = 0.5 + 0.5 * np.sin(2 * np.pi * mask_position / rng.uniform(50, 120)
                              + rng.uniform(0, 2 * np.pi))
    texture = np.zeros_like(image)
    for _ in range(4):
        angle = rng.uniform(0, np.pi)
        period = rng.uniform(2.5, 14)
        phase = rng.uniform(0, 2 * np.pi)
        position = x * np.cos(angle) + y * np.sin(angle)
        texture += rng.uniform(8, 45) * np.sin(2 * np.pi * position / period + phase)
    image += mask ** 2 * texture

    # edges
    for _ in range(3):
        top = rng.randint(0, height)
        left = rng.randint(0, width)
        bottom = min(height, top + rng.randint(12, 80))
        right = min(width, left + rng.randint(12, 160))
        image[top:bottom, left:right] += rng.choice([-1, 1]) * rng.uniform(80, 300)
    angle = rng.uniform(0, 2 * np.pi)
    image += np.where(x * np.cos(angle) + y * np.sin(angle)
                      > rng.uniform(0, 0.5) * (width + height) / 2,
                      rng.uniform(-150, 150), 0.0)
    return image


def natural_frame(rng, height, width, shift):
    """Source and previous frame of one natural picture.

    The right half of the picture moves by shift between the two frames
    and the left half stays still.
    """
    margin = 8
    canvas = natural_canvas(rng, height + 2 * margin, width + 2 * margin)
    dx, dy = shift
    source = canvas[margin:margin + height, margin:margin + width]
    shifted = canvas[margin - dy:margin - dy + height, margin - dx:margin - dx + width]
    previous = source.copy()
    previous[:, width // 2:] = shifted[:, width // 2:]
    return (to_pixels(source + rng.normal(0.0, 2.5, source.shape)),
            to_pixels(previous + rng.normal(0.0, 2.5, source.shape)))


def uniform_frame(rng, height, width):
    return (rng.randint(0, model.PIXEL_MAX + 1, (height, width)),
            rng.randint(0, model.PIXEL_MAX + 1, (height, width)))


def flat_frame(rng, height, width):
    """Flat picture with gentle shading and light noise."""
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    base = rng.uniform(100, 900) + rng.uniform(-1, 1) * x + rng.uniform(-1, 1) * y
    return (to_pixels(base + rng.normal(0.0, 1.0, base.shape)),
            to_pixels(base + rng.normal(0.0, 1.0, base.shape)))


# ----------------------------------------------------------------------------
# Case checks
# ----------------------------------------------------------------------------

def temporal_counts(outputs):
    flags = [result["temporal"] for output in outputs for result in output["blocks"]]
    return sum(flags), len(flags)


def wrong_corner_sensitivity(source):
    """Sub-blocks whose least SATD changes under common wrong corners."""
    height, width = source.shape
    variants = {
        "top[0]": lambda x0, y0: source[y0 - 1, x0],
        "left[0]": lambda x0, y0: source[y0, x0 - 1],
        "mid value": lambda x0, y0: 512,
        "corner of left sub-block": lambda x0, y0: source[y0 - 1, x0 - 9] if x0 >= 9 else 0,
        "corner of upper sub-block": lambda x0, y0: source[y0 - 9, x0 - 1] if y0 >= 9 else 0,
    }
    counts = {name: 0 for name in variants}
    plane_wins = 0
    eligible = 0
    for y0 in range(8, height, 8):
        for x0 in range(8, width, 8):
            eligible += 1
            block = source[y0:y0 + 8, x0:x0 + 8]
            top, left, corner = model.neighbours(source, x0, y0)
            costs = {mode: model.satd(block - prediction) for mode, prediction
                     in model.predictions(top, left, corner).items()}
            best = min(costs.values())
            others = min(value for mode, value in costs.items() if mode != "plane")
            if costs["plane"] < others:
                plane_wins += 1
            for name, variant in variants.items():
                wrong = int(variant(x0, y0))
                plane = model.satd(block - model.predict_plane(top, left, wrong))
                if min(others, plane) != best:
                    counts[name] += 1
    return eligible, plane_wins, counts


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    seed = 1001
    case = Case("workload", "Four frames of natural content with a moving band, "
                "6 x 4 blocks, constant settings.", seed)
    rng = np.random.RandomState(seed)
    settings = model.Settings(6, 4, 0x40, model.default_reciprocal(24), 0x40)
    shifts = [(3, 1), (-2, 2), (4, -1), (1, 3)]
    for shift in shifts:
        source, previous = natural_frame(rng, 128, 192, shift)
        case.add_frame(source, previous, settings,
                       "natural, right half moved by (%d, %d)" % shift)
    return case


def check_workload(case, outputs):
    temporal, total = temporal_counts(outputs)
    assert 0 < temporal < total, "workload needs both intra and temporal blocks"
    for output in outputs:
        offsets = [result["offset"] for result in output["blocks"]]
        assert min(offsets) < 0 < max(offsets), "workload offsets lack a spread"


def case_random():
    seed = 2002
    case = Case("random_3x2", "Three frames of uniform random pixels, 3 x 2 "
                "blocks, register reset settings except the frame size.", seed)
    rng = np.random.RandomState(seed)
    settings = model.Settings(3, 2, 0x40, model.default_reciprocal(6), 0x40)
    for _ in range(3):
        source, previous = uniform_frame(rng, 64, 96)
        case.add_frame(source, previous, settings, "uniform random 0 to 1023")
    return case


def case_narrow():
    seed = 3003
    case = Case("narrow", "Frames of one and two block columns and rows, "
                "mixed content.", seed)
    rng = np.random.RandomState(seed)
    plan = [((1, 1), "natural"), ((1, 4), "mixed"), ((3, 2), "natural"),
            ((1, 1), "flat"), ((2, 1), "uniform")]
    for (width, height), content in plan:
        settings = model.Settings(width, height, 0x30,
                                  model.default_reciprocal(width * height), 0x58)
        rows, columns = 32 * height, 32 * width
        if content == "natural":
            source, previous = natural_frame(rng, rows, columns, (2, 1))
        elif content == "flat":
            source, previous = flat_frame(rng, rows, columns)
        elif content == "uniform":
            source, previous = uniform_frame(rng, rows, columns)
        else:
            source, previous = natural_frame(rng, rows, columns, (-3, 2))
            flat_source, flat_previous = flat_frame(rng, rows, columns)
            random_source, _ = uniform_frame(rng, rows, columns)
            source[32:64], previous[32:64] = flat_source[32:64], flat_previous[32:64]
            source[96:112] = random_source[96:112]
            content = "natural, flat block row 1, random source in the top half of block row 3"
        case.add_frame(source, previous, settings, content)
    return case


def case_settings():
    seed = 4004
    case = Case("settings", "Six frames whose size, edge weight, reciprocal "
                "and strength all change.", seed)
    rng = np.random.RandomState(seed)
    plan = [
        (4, 3, 0x00, model.default_reciprocal(12), 0xFF, "weight 0, strength 0xFF"),
        (1, 1, 0xFF, 0, 0x68, "reciprocal 0, mean 0"),
        (5, 2, 0x80, 0xFFFFFF, 0x30, "reciprocal too large, mean saturates"),
        (2, 2, 0x10, model.default_reciprocal(4), 0x00, "strength 0, offsets 0"),
        (1, 3, 0xC0, model.default_reciprocal(3), 0x7F, "weight 0xC0"),
        (3, 3, 0x55, model.default_reciprocal(9), 0xA0, "strength 0xA0"),
    ]
    for index, (width, height, weight, reciprocal, strength, note) in enumerate(plan):
        settings = model.Settings(width, height, weight, reciprocal, strength)
        rows, columns = 32 * height, 32 * width
        if index == 4:
            source, previous = uniform_frame(rng, rows, columns)
            content = "uniform random, " + note
        else:
            source, previous = natural_frame(rng, rows, columns, (2, -2))
            content = "natural, " + note
        case.add_frame(source, previous, settings, content)
    return case


def check_settings(case, outputs):
    assert outputs[1]["mean"] == 0
    assert outputs[2]["mean"] == model.MEAN_MAX, "mean must saturate in frame 2"
    assert all(result["offset"] == 0 for result in outputs[3]["blocks"])


def case_large():
    seed = 5005
    case = Case("large", "A frame of the full width, 120 x 2 blocks, then a "
                "12 x 6 frame whose map writes meet the first frame's reads.",
                seed)
    rng = np.random.RandomState(seed)
    settings = model.Settings(120, 2, 0x40, model.default_reciprocal(240), 0x40)
    source, previous = natural_frame(rng, 64, 3840, (-4, 2))
    case.add_frame(source, previous, settings, "natural, right half moved by (-4, 2)")
    settings = model.Settings(12, 6, 0x40, model.default_reciprocal(72), 0x40)
    source, previous = natural_frame(rng, 192, 384, (3, -1))
    case.add_frame(source, previous, settings, "natural, right half moved by (3, -1)")
    return case


def corner_frame(rng, height, width, slope, corner_range, left_probability,
                 left_range):
    """Mid grey ramp with distinct bottom-right pixels in every sub-block.

    A flat background lets the DC and vertical modes tie with the plane,
    so the background is a gentle ramp that only the plane predicts
    exactly. The least SATD then follows the plane corners.
    """
    y, x = np.mgrid[0:height, 0:width]
    source = 512 + slope[0] * (x - width // 2) + slope[1] * (y - height // 2)
    for y0 in range(0, height, 8):
        for x0 in range(0, width, 8):
            source[y0 + 7, x0 + 7] += rng.choice([-1, 1]) * rng.randint(1, corner_range + 1)
            if rng.rand() < left_probability:
                source[y0:y0 + 7, x0 + 7] += rng.randint(-left_range, left_range + 1, 7)
    previous = np.full((height, width), 40, dtype=np.int64)
    return to_pixels(source), previous


def case_corner():
    seed = 6006
    case = Case("corner", "Mid grey ramps in which the bottom-right pixel of "
                "every sub-block and some right columns differ, so that the "
                "plane corners decide the intra cost.", seed)
    rng = np.random.RandomState(seed)
    settings = model.Settings(3, 2, 0x40, model.default_reciprocal(6), 0x40)
    plan = [((3, -2), 8, 0.0, 0), ((1, 1), 6, 0.3, 1), ((5, 3), 30, 0.5, 3)]
    for slope, corner_range, left_probability, left_range in plan:
        source, previous = corner_frame(rng, 64, 96, slope, corner_range,
                                        left_probability, left_range)
        content = ("ramp (%d, %d) per pixel, corners +-1 to %d"
                   % (slope + (corner_range,)))
        if left_probability:
            content += ", right columns +-%d in %d%% of sub-blocks" % (
                left_range, round(100 * left_probability))
        case.add_frame(source, previous, settings, content)
    return case


def check_corner(case, outputs):
    for output in outputs:
        assert not any(result["temporal"] for result in output["blocks"])
    for index, (source, _, _, _) in enumerate(case.frames):
        eligible, plane_wins, counts = wrong_corner_sensitivity(source)
        assert plane_wins > eligible // 2, "plane must win in most sub-blocks"
        assert min(counts.values()) > eligible // 2, counts
        case.notes[index] = {
            "plane_sub_blocks": eligible,
            "plane_wins": plane_wins,
            "changed_by_wrong_corner": counts,
        }


def case_errors():
    seed = 7007
    case = Case("errors", "Two frames of 2 x 2 blocks with tlast and tuser "
                "wrong on five beats.", seed)
    rng = np.random.RandomState(seed)
    settings = model.Settings(2, 2, 0x40, model.default_reciprocal(4), 0x40)
    for _ in range(2):
        source, previous = natural_frame(rng, 64, 64, (2, 2))
        case.add_frame(source, previous, settings, "natural")

    # beat index, tuser
    case.errors = [
        (255, False),    # tlast missing on a block's last beat
        (356, False),    # tlast early, beat 100 of block 1
        (600, True),     # tuser in mid frame
        (1023, False),   # tlast missing on the frame's last beat
        (1024, True),    # tuser missing on the frame's first beat
    ]
    return case


def case_extremes():
    seed = 8008
    case = Case("extremes", "A constant frame (cost 0) and a frame of 0/1023 "
                "checkerboards and stripes.", seed)
    constant = np.full((64, 64), 700, dtype=np.int64)
    case.add_frame(constant, constant.copy(),
                   model.Settings(2, 2, 0x40, model.default_reciprocal(4), 0x40),
                   "constant 700 in source and previous")

    y, x = np.mgrid[0:64, 0:64]
    checkerboard = ((x + y) % 2) * 1023
    columns = (x % 2) * 1023
    rows = (y % 2) * 1023
    source = np.zeros((64, 64), dtype=np.int64)
    previous = np.zeros((64, 64), dtype=np.int64)
    source[:32, :32], previous[:32, :32] = checkerboard[:32, :32], 1023 - checkerboard[:32, :32]
    source[:32, 32:], previous[:32, 32:] = checkerboard[:32, 32:], columns[:32, 32:]
    source[32:, :32], previous[32:, :32] = columns[32:, :32], rows[32:, :32]
    source[32:, 32:], previous[32:, 32:] = (((x // 2 + y // 2) % 2) * 1023)[32:, 32:], rows[32:, 32:]
    case.add_frame(source, previous,
                   model.Settings(2, 2, 0xFF, model.default_reciprocal(4), 0xFF),
                   "checkerboard vs inverse, checkerboard vs columns, columns vs "
                   "rows, 2x2 checkerboard vs rows")
    return case


def check_extremes(case, outputs):
    first = outputs[0]
    assert all(result["cost"] == 0 and result["log"] == 0 and result["offset"] == 0
               for result in first["blocks"])
    assert outputs[1]["blocks"][0]["sad"] == 1024 * 1023


# ----------------------------------------------------------------------------
# Offset clip
# ----------------------------------------------------------------------------

CLIP_VALUES = (model.CLIP_RESET, 0, 1, 11, 15)
CLIP_TARGETS = (0, 0, 1, -1, 2, -2, 3, -3, 6, -6, 11, -11, 12, -12, 13, -13,
                14, -14, 15, -15, 16, -16, 20, -20)
CLIP_STRENGTH = 0xFF
CLIP_BASE_LOG = 11 * 2048


def sad_frame(rng, height, width, sads):
    """Uniform random source, previous frame off by a set SAD per block.

    Each block's SAD stays far below its intra cost, so with an edge
    weight of 0 the block cost is exactly the SAD.
    """
    source, _ = uniform_frame(rng, height, width)
    previous = source.copy()
    columns = width // model.BLOCK
    for index, sad in enumerate(sads):
        by, bx = divmod(index, columns)
        rows = slice(model.BLOCK * by, model.BLOCK * (by + 1))
        cols = slice(model.BLOCK * bx, model.BLOCK * (bx + 1))
        pixels = model.BLOCK * model.BLOCK
        steps = np.full(pixels, sad // pixels, dtype=np.int64)
        steps[:sad % pixels] += 1
        block = source[rows, cols]
        signs = np.where(block < 512, 1, -1)
        previous[rows, cols] = block + signs * steps.reshape(block.shape)
    return source, previous


def cost_for_log(target):
    """Least cost whose log2 reaches the target log."""
    cost = max(1, int(2 ** (target / 2048.0)) - 2)
    while model.log2_u5_11(cost) < target:
        cost += 1
    return cost


def case_clip():
    seed = 9009
    case = Case("clip", "One 6 x 4 frame whose offsets before the clip reach "
                "-20 to +20, sent with the clips %s." % ", ".join(
                    str(clip) for clip in CLIP_VALUES), seed)
    rng = np.random.RandomState(seed)
    targets = list(CLIP_TARGETS)
    assert len(targets) == 24
    rng.shuffle(targets)

    # Each log sits in the middle of its offset's rounding step
    logs = [CLIP_BASE_LOG + (target * 2 ** 17) // CLIP_STRENGTH for target in targets]
    source, previous = sad_frame(rng, 128, 192, [cost_for_log(log) for log in logs])
    for clip in CLIP_VALUES:
        settings = model.Settings(6, 4, 0x00, model.default_reciprocal(24),
                                  CLIP_STRENGTH, clip)
        case.add_frame(source, previous, settings,
                       "random source, set SAD per block, clip %d" % clip)
    case.notes = {index: {"offsets_before_clip": sorted(targets)}
                  for index in range(len(CLIP_VALUES))}
    return case


def check_clip(case, outputs):
    for output, (_, _, settings, _) in zip(outputs, case.frames):
        blocks = output["blocks"]
        assert all(result["temporal"] and result["cost"] == result["sad"]
                   for result in blocks), "a block cost is not its SAD"
        scaled = sorted(result["scaled"] for result in blocks)
        assert scaled == sorted(CLIP_TARGETS), scaled
        clip = settings.clip
        offsets = [result["offset"] for result in blocks]
        assert max(offsets) == clip and min(offsets) == -clip
        assert any(value > clip for value in scaled)
        assert any(value < -clip for value in scaled)
        if clip > 0:
            assert clip in scaled and -clip in scaled, "no offset exactly at the clip"
    assert max(abs(value) for value in CLIP_TARGETS) > model.CLIP_MAX


CASES = [
    ("workload",   case_workload, check_workload),
    ("random_3x2", case_random,   None),
    ("narrow",     case_narrow,   None),
    ("settings",   case_settings, check_settings),
    ("large",      case_large,    None),
    ("corner",     case_corner,   check_corner),
    ("errors",     case_errors,   None),
    ("extremes",   case_extremes, check_extremes),
    ("clip",       case_clip,     check_clip),
]


# ----------------------------------------------------------------------------
# Writing a case
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    values = list(values) or [0]
    with open(path, "w") as handle:
        for value in values:
            assert 0 <= value < 16 ** digits, (path, value)
            handle.write("%0*x\n" % (digits, value))


def build_case(case):
    settings_list = [settings for _, _, settings, _ in case.frames]
    outputs = model.run_stream([(source, previous) for source, previous, _, _
                                in case.frames], settings_list)

    beats = []
    first_beats = []
    for source, previous, settings, _ in case.frames:
        first_beats.append(len(beats))
        for data, last, user in model.frame_beats(source, previous, settings):
            beats.append(data | int(last) << TLAST_BIT | int(user) << TUSER_BIT)
    for index, tuser in case.errors:
        beats[index] ^= 1 << (TUSER_BIT if tuser else TLAST_BIT)

    records = [word for output in outputs for word in output["records"]]
    offsets = [data | int(last) << 32
               for output in outputs for data, last in output["offsets"]]
    errors = [index | int(tuser) << ERROR_TUSER_BIT for index, tuser in case.errors]
    header = [len(case.frames), len(beats), len(records), len(offsets), len(errors)]
    files = {
        "header": header,
        "settings": [settings.word() for settings in settings_list],
        "beats": beats,
        "records": records,
        "offsets": offsets,
        "frame_beats": first_beats,
        "errors": errors,
    }
    return outputs, files


def describe(case, outputs, files):
    frames = []
    for index, ((_, _, settings, content), output) in enumerate(zip(case.frames, outputs)):
        temporal = sum(result["temporal"] for result in output["blocks"])
        offsets = [result["offset"] for result in output["blocks"]]
        frame = {"frame": index, "content": content}
        frame.update(settings.as_dict())
        frame.update({
            "settings_word": "%016x" % settings.word(),
            "first_beat": files["frame_beats"][index],
            "beats": settings.blocks * model.BEATS_PER_BLOCK,
            "offset_beats": len(output["offsets"]),
            "frame_sum": output["frame_sum"],
            "mean": output["mean"],
            "temporal_blocks": temporal,
            "offset_range": [min(offsets), max(offsets)],
        })
        frame.update(case.notes.get(index, {}))
        frames.append(frame)
    header = files["header"]
    return {
        "name": case.name,
        "description": case.description,
        "seed": case.seed,
        "frames": header[0],
        "beats": header[1],
        "records": header[2],
        "offset_beats": header[3],
        "error_beats": [{"beat": index, "signal": "tuser" if tuser else "tlast"}
                        for index, tuser in case.errors],
        "frame_list": frames,
    }


def write_case(case, outputs, files, root):
    directory = os.path.join(root, case.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    for name, values in files.items():
        write_hex(os.path.join(directory, name + ".hex"), values, DIGITS[name])
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(describe(case, outputs, files), handle, indent=2)
        handle.write("\n")
    return directory


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Genipap-AQM test cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT,
                        help="folder of the case folders (default tests/cases)")
    parser.add_argument("--case", action="append", default=[],
                        help="write only this case (may be repeated)")
    arguments = parser.parse_args(argv)

    names = [name for name, _, _ in CASES]
    for name in arguments.case:
        if name not in names:
            parser.error("unknown case %s" % name)

    total = 0
    for name, build, check in CASES:
        if arguments.case and name not in arguments.case:
            continue
        case = build()
        assert case.name == name
        outputs, files = build_case(case)
        if check:
            check(case, outputs)
        write_case(case, outputs, files, arguments.output)
        header = files["header"]
        total += header[1]
        print("%-12s %2d frames %7d beats %5d records %4d offset beats %d errors"
              % (case.name, header[0], header[1], header[2], header[3], header[4]))
    print("%-12s %7d beats" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
