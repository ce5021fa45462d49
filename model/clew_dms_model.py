#!/usr/bin/env python3
# ============================================================================
# clew_dms_model.py
# Bit-exact reference model of Clew-DMS
# ============================================================================

import argparse
import sys

# ============================================================================
# Codes and register map
# ============================================================================

BLEND = 0
DIR_H = 1
DIR_V = 2

STRONG_H = 0
STRONG_V = 1
WEAK     = 2
FLAT     = 3

RED   = 0
GREEN = 1
BLUE  = 2

ADDRESS_PHASE         = 0x000
ADDRESS_WIDTH         = 0x001
ADDRESS_DIR_THRESHOLD = 0x002
ADDRESS_FC_THRESHOLD  = 0x003

RESET_CONFIG = {
    "phase":         0,
    "width":         1920,
    "dir_threshold": 64,
    "fc_threshold":  32,
}


# ============================================================================
# Operators
# ============================================================================

def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat12(x):
    return min(4095, max(0, x))


def med3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def weight(a, b):
    if 2 * a < b:
        return 3
    if 2 * b < a:
        return 1
    return 2


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


def site_color(row, column, phase):
    red_row = (row & 1) == (phase >> 1)
    red_column = (column & 1) == (phase & 1)
    if red_row and red_column:
        return RED
    if not red_row and not red_column:
        return BLUE
    return GREEN


def is_red_row(row, phase):
    return (row & 1) == (phase >> 1)


# ============================================================================
# Front half: gradients, decisions, green and known difference
# ============================================================================

def padded_raw(raw):
    height = len(raw)
    width = len(raw[0])
    rows = [raw[mirror(r, height)] for r in range(-2, height + 2)]
    columns = [mirror(c, width) for c in range(-2, width + 2)]
    return [[row[c] for c in columns] for row in rows]


def gradient_sums(raw):
    height = len(raw)
    width = len(raw[0])
    pad = padded_raw(raw)
    gh = []
    gv = []
    for r in range(height):
        above2 = pad[r]
        above = pad[r + 1]
        center = pad[r + 2]
        below = pad[r + 3]
        below2 = pad[r + 4]
        gh_row = []
        gv_row = []
        for c in range(width):
            x = c + 2
            gh_row.append(2 * abs(center[x - 1] - center[x + 1])
                          + abs(2 * center[x] - center[x - 2] - center[x + 2])
                          + abs(above[x - 1] - above[x + 1])
                          + abs(below[x - 1] - below[x + 1]))
            gv_row.append(2 * abs(above[x] - below[x])
                          + abs(2 * center[x] - above2[x] - below2[x])
                          + abs(above[x - 1] - below[x - 1])
                          + abs(above[x + 1] - below[x + 1]))
        gh.append(gh_row)
        gv.append(gv_row)
    return gh, gv


def classify(gh, gv, dir_threshold):
    weak_threshold = rnd(dir_threshold, 1)
    classes = []
    for gh_row, gv_row in zip(gh, gv):
        row = []
        for h, v in zip(gh_row, gv_row):
            e = h - v
            if -e > dir_threshold:
                row.append(STRONG_H)
            elif e > dir_threshold:
                row.append(STRONG_V)
            elif abs(e) > weak_threshold:
                row.append(WEAK)
            else:
                row.append(FLAT)
        classes.append(row)
    return classes


def decide(classes):
    decisions = []
    for r, class_row in enumerate(classes):
        row = []
        for c, pixel_class in enumerate(class_row):
            if pixel_class == STRONG_H:
                d = DIR_H
            elif pixel_class == STRONG_V:
                d = DIR_V
            elif pixel_class == WEAK:
                # Column 0 never votes against the end of the previous line.
                d = row[c - 1] if c > 0 else BLEND
            else:
                d = decisions[r - 1][c] if r > 0 else BLEND
            row.append(d)
        decisions.append(row)
    return decisions


def blend_weight(gh, gv):
    s = gh + gv
    if s == 0:
        return 4
    count = 0
    for k in range(1, 8):
        if 8 * gv >= k * s:
            count += 1
    return max(1, count)


def green_planes(raw, phase, gh, gv, decisions):
    height = len(raw)
    width = len(raw[0])
    pad = padded_raw(raw)
    green = []
    known = []
    for r in range(height):
        above2 = pad[r]
        above = pad[r + 1]
        center = pad[r + 2]
        below = pad[r + 3]
        below2 = pad[r + 4]
        green_row = []
        known_row = []
        for c in range(width):
            x = c + 2
            p = center[x]
            if site_color(r, c, phase) == GREEN:
                green_row.append(p)
                known_row.append(0)
                continue
            geh = sat12(rnd(2 * (center[x - 1] + center[x + 1]) + 2 * p
                            - center[x - 2] - center[x + 2], 2))
            gev = sat12(rnd(2 * (above[x] + below[x]) + 2 * p
                            - above2[x] - below2[x], 2))
            d = decisions[r][c]
            if d == DIR_H:
                g = geh
            elif d == DIR_V:
                g = gev
            else:
                wh = blend_weight(gh[r][c], gv[r][c])
                g = rnd(wh * geh + (8 - wh) * gev, 3)
            green_row.append(g)
            known_row.append(p - g)
        green.append(green_row)
        known.append(known_row)
    return green, known


# ============================================================================
# Back half: vertical pass, refinement, suppression, reconstruction
# ============================================================================

def vertical_pass(green, known, phase):
    height = len(green)
    width = len(green[0])
    diff_red = []
    diff_blue = []
    known_red = []
    known_blue = []
    for r in range(height):
        up = mirror(r - 1, height)
        down = mirror(r + 1, height)
        red_row = is_red_row(r, phase)
        row_red = []
        row_blue = []
        flag_red = []
        flag_blue = []
        for c in range(width):
            left = mirror(c - 1, width)
            right = mirror(c + 1, width)
            color = site_color(r, c, phase)
            if color == GREEN:
                along = rnd(known[r][left] + known[r][right], 1)
                gu = abs(green[r][c] - green[up][c])
                gd = abs(green[r][c] - green[down][c])
                wu = weight(gu, gd)
                across = rnd(wu * known[up][c] + (4 - wu) * known[down][c], 2)
                if red_row:
                    row_red.append(along)
                    row_blue.append(across)
                else:
                    row_red.append(across)
                    row_blue.append(along)
                flag_red.append(False)
                flag_blue.append(False)
            else:
                diagonal = rnd(known[up][left] + known[up][right]
                               + known[down][left] + known[down][right], 2)
                if color == RED:
                    row_red.append(known[r][c])
                    row_blue.append(diagonal)
                    flag_red.append(True)
                    flag_blue.append(False)
                else:
                    row_red.append(diagonal)
                    row_blue.append(known[r][c])
                    flag_red.append(False)
                    flag_blue.append(True)
        diff_red.append(row_red)
        diff_blue.append(row_blue)
        known_red.append(flag_red)
        known_blue.append(flag_blue)
    return diff_red, diff_blue, known_red, known_blue


def refine(values, known_flags, green, decisions):
    result = []
    for row, flags, green_row, decision_row in zip(values, known_flags, green, decisions):
        width = len(row)
        out = []
        for c in range(width):
            if flags[c] or decision_row[c] == DIR_V:
                out.append(row[c])
                continue
            left = mirror(c - 1, width)
            right = mirror(c + 1, width)
            gl = abs(green_row[c] - green_row[left])
            gr = abs(green_row[c] - green_row[right])
            wl = weight(gl, gr)
            out.append(rnd(4 * row[c] + wl * row[left] + (4 - wl) * row[right], 3))
        result.append(out)
    return result


def suppress(values, known_flags, fc_threshold):
    result = []
    for row, flags in zip(values, known_flags):
        width = len(row)
        out = []
        for c in range(width):
            x = row[c]
            if flags[c]:
                out.append(x)
                continue
            m = med3(row[mirror(c - 1, width)], x, row[mirror(c + 1, width)])
            out.append(m if abs(x - m) > fc_threshold else x)
        result.append(out)
    return result


# ============================================================================
# Frame level
# ============================================================================

def check_frame(raw, phase, refine_passes):
    height = len(raw)
    width = len(raw[0]) if height else 0
    if height < 4 or width < 4:
        raise ValueError("frame of %d x %d is below 4 x 4" % (width, height))
    if any(len(row) != width for row in raw):
        raise ValueError("frame rows differ in length")
    if not 0 <= phase <= 3:
        raise ValueError("phase %d outside 0 to 3" % phase)
    if not 1 <= refine_passes <= 3:
        raise ValueError("refine passes %d outside 1 to 3" % refine_passes)
    for row in raw:
        for p in row:
            if not 0 <= p <= 4095:
                raise ValueError("raw sample %d outside 0 to 4095" % p)


def stages(raw, phase, dir_threshold, fc_threshold, refine_passes, decisions=None):
    """All planes of one frame. decisions replaces the decision plane when given."""
    check_frame(raw, phase, refine_passes)
    gh, gv = gradient_sums(raw)
    classes = classify(gh, gv, dir_threshold)
    if decisions is None:
        decisions = decide(classes)
    green, known = green_planes(raw, phase, gh, gv, decisions)
    diff_red, diff_blue, known_red, known_blue = vertical_pass(green, known, phase)
    passes_red = [diff_red]
    passes_blue = [diff_blue]
    for _ in range(refine_passes):
        passes_red.append(refine(passes_red[-1], known_red, green, decisions))
        passes_blue.append(refine(passes_blue[-1], known_blue, green, decisions))
    final_red = suppress(passes_red[-1], known_red, fc_threshold)
    final_blue = suppress(passes_blue[-1], known_blue, fc_threshold)
    red = [[sat12(g + d) for g, d in zip(gr, dr)] for gr, dr in zip(green, final_red)]
    blue = [[sat12(g + d) for g, d in zip(gr, db)] for gr, db in zip(green, final_blue)]
    return {
        "gh": gh, "gv": gv, "classes": classes, "decisions": decisions,
        "green": green, "known": known,
        "known_red": known_red, "known_blue": known_blue,
        "passes_red": passes_red, "passes_blue": passes_blue,
        "final_red": final_red, "final_blue": final_blue,
        "red": red, "blue": blue,
    }


def demosaic(raw, phase, dir_threshold, fc_threshold, refine_passes):
    planes = stages(raw, phase, dir_threshold, fc_threshold, refine_passes)
    return planes["red"], planes["green"], planes["blue"]


# ============================================================================
# Stream level
# ============================================================================

def decode_beat(word):
    return {
        "cfg":    (word >> 31) & 1,
        "sof":    (word >> 30) & 1,
        "eol":    (word >> 29) & 1,
        "eof":    (word >> 28) & 1,
        "pixel1": (word >> 12) & 0xFFF,
        "pixel0": word & 0xFFF,
    }


def encode_beat(cfg=0, sof=0, eol=0, eof=0, pixel0=0, pixel1=0):
    return (cfg << 31) | (sof << 30) | (eol << 29) | (eof << 28) | (pixel1 << 12) | pixel0


def encode_output(beat):
    cut, sof, eol, eof, pixels = beat
    red0, green0, blue0, red1, green1, blue1 = pixels
    return ((cut << 79) | (sof << 78) | (eol << 77) | (eof << 76)
            | (blue1 << 60) | (green1 << 48) | (red1 << 36)
            | (blue0 << 24) | (green0 << 12) | red0)


def legal_width(value):
    return 128 <= value <= 2048 and value % 4 == 0


def write_register(shadow, address, value):
    """Returns False for a word that pulses in_error."""
    if address == ADDRESS_PHASE:
        shadow["phase"] = value & 3
    elif address == ADDRESS_WIDTH:
        if not legal_width(value):
            return False
        shadow["width"] = value
    elif address == ADDRESS_DIR_THRESHOLD:
        shadow["dir_threshold"] = value
    elif address == ADDRESS_FC_THRESHOLD:
        shadow["fc_threshold"] = value
    else:
        return False
    return True


def frame_beats(red, green, blue, rows, last_row_beats, cut):
    """Output beats of rows 0 to rows-1, then last_row_beats beats of row rows."""
    width = len(green[0])
    height = len(green)
    beats = []
    for r in range(rows + (1 if last_row_beats else 0)):
        count = width // 2 if r < rows else last_row_beats
        for k in range(count):
            c = 2 * k
            pixels = (red[r][c], green[r][c], blue[r][c],
                      red[r][c + 1], green[r][c + 1], blue[r][c + 1])
            eol = int(k == width // 2 - 1)
            eof = int(eol and not cut and r == height - 1)
            beats.append((int(cut), int(r == 0 and k == 0), eol, eof, pixels))
    return beats


class StreamModel:
    def __init__(self, refine_passes):
        self.refine_passes = refine_passes
        self.shadow = dict(RESET_CONFIG)
        self.active = None
        self.in_frame = False
        self.rows = []
        self.line = []
        self.output = []
        self.errors = 0
        self.frames = []

    def run(self, words):
        for word in words:
            self.beat(decode_beat(word))
        return self.output

    def beat(self, b):
        if b["cfg"]:
            if self.in_frame:
                self.abort("configuration word inside frame")
                write_register(self.shadow, b["pixel0"], b["pixel1"])
                return
            if not write_register(self.shadow, b["pixel0"], b["pixel1"]):
                self.errors += 1
            return

        if not self.in_frame:
            if not b["sof"]:
                return
            self.in_frame = True
            self.active = dict(self.shadow)
            self.rows = []
            self.line = []
        elif b["sof"]:
            self.abort("in_sof inside frame")
            return

        self.line.extend((b["pixel0"], b["pixel1"]))
        beats_per_line = self.active["width"] // 2
        index = len(self.line) // 2 - 1
        last = index == beats_per_line - 1
        if b["eol"] and not last:
            self.abort("line too short")
            return
        if last and not b["eol"]:
            self.abort("line too long")
            return
        if b["eof"] and not b["eol"]:
            self.abort("in_eof without in_eol")
            return
        if b["eol"]:
            self.rows.append(self.line)
            self.line = []
            if b["eof"]:
                if len(self.rows) < 4:
                    self.abort("in_eof before the fourth line")
                else:
                    self.complete()

    def complete(self):
        cfg = self.active
        red, green, blue = demosaic(self.rows, cfg["phase"], cfg["dir_threshold"],
                                    cfg["fc_threshold"], self.refine_passes)
        self.output.extend(frame_beats(red, green, blue, len(self.rows), 0, False))
        self.frames.append({"outcome": "complete", "config": dict(cfg),
                            "lines": len(self.rows), "line_beats": 0})
        self.in_frame = False

    def abort(self, reason):
        # Rows up to y-4 are complete and row y-3 is listed up to the abort
        # point. Samples not yet received are filled with 0, which changes
        # only beats that the pipeline depth keeps from leaving in time.
        self.errors += 1
        cfg = self.active
        received = len(self.rows)
        line_beats = len(self.line) // 2
        if received >= 4 or (received == 3 and line_beats > 0):
            width = cfg["width"]
            image = self.rows + [self.line + [0] * (width - len(self.line))]
            red, green, blue = demosaic(image, cfg["phase"], cfg["dir_threshold"],
                                        cfg["fc_threshold"], self.refine_passes)
            self.output.extend(frame_beats(red, green, blue, received - 3,
                                           line_beats, True))
        self.frames.append({"outcome": "aborted: " + reason, "config": dict(cfg),
                            "lines": received, "line_beats": line_beats})
        self.in_frame = False
        self.rows = []
        self.line = []


def process(words, refine_passes):
    """Expected output beats (cut, sof, eol, eof, pixels) for the input beat words."""
    return StreamModel(refine_passes).run(words)


# ============================================================================
# File formats
# ============================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def format_output(beats):
    return "".join("%020x\n" % encode_output(beat) for beat in beats)


def read_image(path):
    raw = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].split()
            if text:
                raw.append([int(value, 0) for value in text])
    return raw


def print_plane(name, plane, out):
    out.write("# %s\n" % name)
    for row in plane:
        out.write(" ".join("%5d" % value for value in row) + "\n")


# ============================================================================
# Command line
# ============================================================================

def main(argv):
    parser = argparse.ArgumentParser(description="Clew-DMS reference model")
    parser.add_argument("input", help="input beats (.in.hex), or a raw frame with --image")
    parser.add_argument("--refine-passes", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--image", action="store_true",
                        help="input is a raw frame, one row of samples a line")
    parser.add_argument("--phase", type=int, default=RESET_CONFIG["phase"])
    parser.add_argument("--dir-threshold", type=int, default=RESET_CONFIG["dir_threshold"])
    parser.add_argument("--fc-threshold", type=int, default=RESET_CONFIG["fc_threshold"])
    parser.add_argument("--planes", action="store_true",
                        help="with --image, print the intermediate planes too")
    args = parser.parse_args(argv)

    if not args.image:
        sys.stdout.write(format_output(process(read_hex(args.input), args.refine_passes)))
        return 0

    raw = read_image(args.input)
    planes = stages(raw, args.phase, args.dir_threshold, args.fc_threshold,
                    args.refine_passes)
    if args.planes:
        for name in ("gh", "gv", "classes", "decisions", "green", "known"):
            print_plane(name, planes[name], sys.stdout)
        for index, plane in enumerate(planes["passes_red"]):
            print_plane("diff_red pass %d" % index, plane, sys.stdout)
        for index, plane in enumerate(planes["passes_blue"]):
            print_plane("diff_blue pass %d" % index, plane, sys.stdout)
    print_plane("red", planes["red"], sys.stdout)
    print_plane("green", planes["green"], sys.stdout)
    print_plane("blue", planes["blue"], sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
