#!/usr/bin/env python3
# ============================================================================
# aqm_model.py                        Bit-exact reference model
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BLOCK = 32
SUB = 8
PIXEL_MAX = 1023
DC_FALLBACK = 512
LANES = 4
BEATS_PER_BLOCK = 256
RECIPROCAL_MAX = (1 << 24) - 1
MEAN_MAX = 65535
CLIP_RESET = 12
CLIP_MAX = 15
FRAME_NUMBER_MODULUS = 512

MODE_NAMES = ("dc", "horizontal", "vertical", "plane")

H8 = np.array([[(-1) ** bin(i & j).count("1") for j in range(8)]
               for i in range(8)], dtype=np.int64)


# ----------------------------------------------------------------------------
# Frame settings
# ----------------------------------------------------------------------------

class Settings:
    """Frame settings as held by the shadow copy."""

    def __init__(self, width, height, edge_weight=0x40, reciprocal=None,
                 strength=0x40, clip=CLIP_RESET):
        self.width = width
        self.height = height
        self.edge_weight = edge_weight
        self.reciprocal = (default_reciprocal(width * height)
                           if reciprocal is None else reciprocal)
        self.strength = strength
        self.clip = clip

    @property
    def blocks(self):
        return self.width * self.height

    def word(self):
        return (self.width
                | self.height << 8
                | self.edge_weight << 16
                | self.reciprocal << 24
                | self.strength << 48
                | self.clip << 56)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x7F, (word >> 8) & 0x7F, (word >> 16) & 0xFF,
                   (word >> 24) & 0xFFFFFF, (word >> 48) & 0xFF,
                   (word >> 56) & 0xF)

    def as_dict(self):
        return {"width": self.width, "height": self.height,
                "edge_weight": self.edge_weight,
                "reciprocal": self.reciprocal, "strength": self.strength,
                "clip": self.clip}


def default_reciprocal(count):
    # A one-block frame would need 2^24, which the 24-bit register cannot
    # hold. The largest value still gives the exact mean for F < 2^23.
    return min(RECIPROCAL_MAX, (2 ** 24 + count // 2) // count)


# ----------------------------------------------------------------------------
# Neighbours
# ----------------------------------------------------------------------------

def neighbours(source, x0, y0):
    """Top row, left column, corner and availability of a sub-block."""
    top_available = y0 > 0
    left_available = x0 > 0
    top = [int(source[y0 - 1, x0 + j]) for j in range(8)] if top_available else None
    left = [int(source[y0 + j, x0 - 1]) for j in range(8)] if left_available else None
    corner = (int(source[y0 - 1, x0 - 1])
              if top_available and left_available else None)
    return top, left, corner


# ----------------------------------------------------------------------------
# Predictions
# ----------------------------------------------------------------------------

def dc_quadrants(top, left):
    """DC values d[qy][qx] of the four 4x4 quadrants."""
    def quarter_sum(pixels, half):
        return sum(pixels[4 * half:4 * half + 4])

    values = [[0, 0], [0, 0]]
    for qy in range(2):
        for qx in range(2):
            sum_top = quarter_sum(top, qx) if top is not None else None
            sum_left = quarter_sum(left, qy) if left is not None else None
            if qx == qy:
                if top is not None and left is not None:
                    value = (sum_top + sum_left + 4) >> 3
                elif left is not None:
                    value = (sum_left + 2) >> 2
                elif top is not None:
                    value = (sum_top + 2) >> 2
                else:
                    value = DC_FALLBACK
            elif qx == 1:
                if top is not None:
                    value = (sum_top + 2) >> 2
                elif left is not None:
                    value = (sum_left + 2) >> 2
                else:
                    value = DC_FALLBACK
            else:
                if left is not None:
                    value = (sum_left + 2) >> 2
                elif top is not None:
                    value = (sum_top + 2) >> 2
                else:
                    value = DC_FALLBACK
            values[qy][qx] = value
    return values


def predict_dc(top, left):
    quadrants = dc_quadrants(top, left)
    prediction = np.zeros((8, 8), dtype=np.int64)
    for y in range(8):
        for x in range(8):
            prediction[y, x] = quadrants[y // 4][x // 4]
    return prediction


def predict_horizontal(left):
    prediction = np.zeros((8, 8), dtype=np.int64)
    for y in range(8):
        prediction[y, :] = left[y]
    return prediction


def predict_vertical(top):
    prediction = np.zeros((8, 8), dtype=np.int64)
    for x in range(8):
        prediction[:, x] = top[x]
    return prediction


def plane_parameters(top, left, corner):
    """Plane parameters a, b and c."""
    def extended(pixels, index):
        return corner if index < 0 else pixels[index]

    gradient_h = sum((i + 1) * (extended(top, 4 + i) - extended(top, 2 - i))
                     for i in range(4))
    gradient_v = sum((i + 1) * (extended(left, 4 + i) - extended(left, 2 - i))
                     for i in range(4))
    a = 16 * (left[7] + top[7])
    b = (34 * gradient_h + 32) >> 6
    c = (34 * gradient_v + 32) >> 6
    return a, b, c


def predict_plane(top, left, corner):
    a, b, c = plane_parameters(top, left, corner)
    prediction = np.zeros((8, 8), dtype=np.int64)
    for y in range(8):
        for x in range(8):
            value = (a + b * (x - 3) + c * (y - 3) + 16) >> 5
            prediction[y, x] = min(PIXEL_MAX, max(0, value))
    return prediction


def predictions(top, left, corner):
    """Predictions of the modes evaluated for these neighbours."""
    modes = {"dc": predict_dc(top, left)}
    if left is not None:
        modes["horizontal"] = predict_horizontal(left)
    if top is not None:
        modes["vertical"] = predict_vertical(top)
    if top is not None and left is not None:
        modes["plane"] = predict_plane(top, left, corner)
    return modes


# ----------------------------------------------------------------------------
# Hadamard SATD
# ----------------------------------------------------------------------------

def hadamard(residual):
    """Unnormalized 8x8 Hadamard transform H8 R H8^T."""
    return H8 @ np.asarray(residual, dtype=np.int64) @ H8.T


def satd(residual):
    return (int(np.abs(hadamard(residual)).sum()) + 2) >> 2


def sub_block_costs(source, x0, y0):
    """SATD of every evaluated mode of one sub-block."""
    block = source[y0:y0 + 8, x0:x0 + 8].astype(np.int64)
    top, left, corner = neighbours(source, x0, y0)
    return {mode: satd(block - prediction)
            for mode, prediction in predictions(top, left, corner).items()}


# ----------------------------------------------------------------------------
# Edge energy and temporal SAD
# ----------------------------------------------------------------------------

def edge_energy(block):
    """Gradient energy of one 8x8 sub-block in four directions."""
    s = np.asarray(block, dtype=np.int64)
    horizontal = np.abs(s[:, 1:] - s[:, :-1]).sum()
    vertical = np.abs(s[1:, :] - s[:-1, :]).sum()
    diagonal = np.abs(s[1:, 1:] - s[:-1, :-1]).sum()
    anti_diagonal = np.abs(s[1:, :-1] - s[:-1, 1:]).sum()
    return int(horizontal + vertical + diagonal + anti_diagonal)


def temporal_sad(source_block, previous_block):
    difference = (np.asarray(source_block, dtype=np.int64)
                  - np.asarray(previous_block, dtype=np.int64))
    return int(np.abs(difference).sum())


# ----------------------------------------------------------------------------
# Block cost and log2
# ----------------------------------------------------------------------------

def log2_u5_11(cost):
    """Truncated base-2 logarithm as U5.11."""
    if cost == 0:
        return 0
    n = cost.bit_length() - 1
    fraction = ((cost << 11) >> n) % 2048
    return 2048 * n + fraction


def block_result(source, previous, bx, by, edge_weight):
    """Intra cost, SAD, edge energy, cost and log of block (bx, by)."""
    x_base = BLOCK * bx
    y_base = BLOCK * by
    intra = 0
    edge = 0
    modes = []
    for k in range(16):
        x0 = x_base + SUB * (k % 4)
        y0 = y_base + SUB * (k // 4)
        costs = sub_block_costs(source, x0, y0)
        intra += min(costs.values())
        modes.append(costs)
        edge += edge_energy(source[y0:y0 + 8, x0:x0 + 8])

    sad = temporal_sad(source[y_base:y_base + BLOCK, x_base:x_base + BLOCK],
                       previous[y_base:y_base + BLOCK, x_base:x_base + BLOCK])
    temporal = sad < intra
    cost = min(intra, sad) + ((edge * edge_weight) >> 8)
    return {"bx": bx, "by": by, "intra": intra, "sad": sad, "edge": edge,
            "temporal": temporal, "cost": cost, "log": log2_u5_11(cost),
            "modes": modes}


# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------

def frame_mean(frame_sum, reciprocal):
    return min(MEAN_MAX, (frame_sum * reciprocal + 2 ** 23) >> 24)


def qp_offset(log, mean, strength, clip=CLIP_RESET):
    """Signed QP offset of one block before packing."""
    return clip_offset(scaled_offset(log, mean, strength), clip)


def scaled_offset(log, mean, strength):
    """Rounded offset before the clip."""
    product = (log - mean) * strength
    magnitude = (abs(product) + 2 ** 16) >> 17
    return -magnitude if product < 0 else magnitude


def clip_offset(offset, clip):
    return max(-clip, min(clip, offset))


# ----------------------------------------------------------------------------
# Output packing
# ----------------------------------------------------------------------------

def record_word(result, last, frame_number):
    return (result["log"]
            | result["bx"] << 16
            | result["by"] << 23
            | int(result["temporal"]) << 30
            | int(last) << 31
            | result["cost"] << 32
            | (frame_number % FRAME_NUMBER_MODULUS) << 55)


def offset_beats(offsets):
    """Pack offsets four to a beat as (tdata, tlast) pairs."""
    count = math.ceil(len(offsets) / 4)
    beats = []
    for i in range(count):
        data = 0
        for j, offset in enumerate(offsets[4 * i:4 * i + 4]):
            data |= (offset & 0xFF) << (8 * j)
        beats.append((data, i == count - 1))
    return beats


# ----------------------------------------------------------------------------
# Frame model
# ----------------------------------------------------------------------------

def run_frame(source, previous, settings, frame_number):
    """Records, offset beats and per-block details of one frame."""
    results = []
    for by in range(settings.height):
        for bx in range(settings.width):
            results.append(block_result(source, previous, bx, by,
                                        settings.edge_weight))

    frame_sum = sum(result["log"] for result in results)
    mean = frame_mean(frame_sum, settings.reciprocal)
    for result in results:
        result["scaled"] = scaled_offset(result["log"], mean, settings.strength)
        result["offset"] = clip_offset(result["scaled"], settings.clip)
    offsets = [result["offset"] for result in results]

    records = [record_word(result, index == len(results) - 1, frame_number)
               for index, result in enumerate(results)]
    return {"records": records, "offsets": offset_beats(offsets),
            "frame_sum": frame_sum, "mean": mean, "blocks": results}


# ----------------------------------------------------------------------------
# Stream order
# ----------------------------------------------------------------------------

def beat_position(n):
    """Frame offsets (dx, dy) of lane 0 of beat n inside a block."""
    k = n // 16
    row = (n % 16) // 2
    half = n % 2
    return SUB * (k % 4) + 4 * half, SUB * (k // 4) + row


def frame_beats(source, previous, settings):
    """Input beats (tdata, tlast, tuser) of one frame in stream order."""
    beats = []
    for by in range(settings.height):
        for bx in range(settings.width):
            for n in range(BEATS_PER_BLOCK):
                dx, dy = beat_position(n)
                x = BLOCK * bx + dx
                y = BLOCK * by + dy
                data = 0
                for lane in range(LANES):
                    data |= int(source[y, x + lane]) << (10 * lane)
                    data |= int(previous[y, x + lane]) << (40 + 10 * lane)
                first = n == 0 and bx == 0 and by == 0
                beats.append((data, n == BEATS_PER_BLOCK - 1, first))
    return beats


def frames_from_beats(words, settings_list):
    """Place stream beats by position counters, ignoring tlast and tuser."""
    frames = []
    index = 0
    for settings in settings_list:
        shape = (BLOCK * settings.height, BLOCK * settings.width)
        source = np.zeros(shape, dtype=np.int64)
        previous = np.zeros(shape, dtype=np.int64)
        for by in range(settings.height):
            for bx in range(settings.width):
                for n in range(BEATS_PER_BLOCK):
                    dx, dy = beat_position(n)
                    x = BLOCK * bx + dx
                    y = BLOCK * by + dy
                    data = words[index]
                    index += 1
                    for lane in range(LANES):
                        source[y, x + lane] = (data >> (10 * lane)) & 0x3FF
                        previous[y, x + lane] = (data >> (40 + 10 * lane)) & 0x3FF
        frames.append((source, previous))
    return frames


def run_stream(frames, settings_list):
    """Model of a sequence of frames after a core reset."""
    outputs = []
    for number, ((source, previous), settings) in enumerate(zip(frames, settings_list)):
        outputs.append(run_frame(source, previous, settings, number))
    return outputs


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(directory):
    header = read_hex(os.path.join(directory, "header.hex"))
    settings_list = [Settings.from_word(word) for word in
                     read_hex(os.path.join(directory, "settings.hex"))]
    settings_list = settings_list[:header[0]]
    beats = read_hex(os.path.join(directory, "beats.hex"))[:header[1]]
    words = [beat & ((1 << 80) - 1) for beat in beats]
    frames = frames_from_beats(words, settings_list)
    return header, settings_list, frames


def check_case(directory):
    """Recompute a case from its beats and compare with its expectations."""
    header, settings_list, frames = load_case(directory)
    outputs = run_stream(frames, settings_list)
    records = [word for output in outputs for word in output["records"]]
    offsets = [data | int(last) << 32
               for output in outputs for data, last in output["offsets"]]

    problems = []
    expected_records = read_hex(os.path.join(directory, "records.hex"))[:header[2]]
    expected_offsets = read_hex(os.path.join(directory, "offsets.hex"))[:header[3]]
    for name, model_count, file_count in (
            ("record", len(records), len(expected_records)),
            ("offset", len(offsets), len(expected_offsets))):
        count = header[2] if name == "record" else header[3]
        if model_count != count or file_count != count:
            problems.append("%s count: model %d, file %d, header %d"
                            % (name, model_count, file_count, count))
    for index, (got, want) in enumerate(zip(records, expected_records)):
        if got != want:
            problems.append("record %d: model %016x, file %016x" % (index, got, want))
    for index, (got, want) in enumerate(zip(offsets, expected_offsets)):
        if got != want:
            problems.append("offset %d: model %09x, file %09x" % (index, got, want))
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_check(arguments):
    failed = 0
    for directory in arguments.cases:
        problems = check_case(directory)
        name = os.path.basename(os.path.normpath(directory))
        if problems:
            failed += 1
            print("%-12s MISMATCH" % name)
            for line in problems[:20]:
                print("  " + line)
        else:
            print("%-12s ok" % name)
    print("%d passed, %d failed" % (len(arguments.cases) - failed, failed))
    return 1 if failed else 0


def command_show(arguments):
    header, settings_list, frames = load_case(arguments.case)
    outputs = run_stream(frames, settings_list)
    output = outputs[arguments.frame]
    settings = settings_list[arguments.frame]
    print("frame %d  %dx%d blocks  weight 0x%02x  reciprocal 0x%06x  "
          "strength 0x%02x  clip %d"
          % (arguments.frame, settings.width, settings.height,
             settings.edge_weight, settings.reciprocal, settings.strength,
             settings.clip))
    print("frame sum %d  mean %d" % (output["frame_sum"], output["mean"]))
    print("%4s %4s %9s %9s %9s %4s %9s %6s %6s %6s"
          % ("bx", "by", "intra", "sad", "edge", "flag", "cost", "log",
             "scaled", "qp"))
    for result in output["blocks"]:
        print("%4d %4d %9d %9d %9d %4d %9d %6d %6d %6d"
              % (result["bx"], result["by"], result["intra"], result["sad"],
                 result["edge"], result["temporal"], result["cost"],
                 result["log"], result["scaled"], result["offset"]))
        if arguments.modes:
            for k, costs in enumerate(result["modes"]):
                text = "  ".join("%s %d" % (mode, costs[mode])
                                 for mode in MODE_NAMES if mode in costs)
                print("          k=%2d  %s" % (k, text))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Genipap-AQM reference model on test case folders.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser(
        "check", help="recompute cases from beats.hex and compare")
    check.add_argument("cases", nargs="+", metavar="CASE_DIR")
    check.set_defaults(handler=command_check)

    show = commands.add_parser("show", help="print the block results of a frame")
    show.add_argument("case", metavar="CASE_DIR")
    show.add_argument("--frame", type=int, default=0)
    show.add_argument("--modes", action="store_true",
                      help="also print the SATD of every mode of each sub-block")
    show.set_defaults(handler=command_show)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
