#!/usr/bin/env python3
"""Cycle-level schedule model of the row-buffer ports of the warp."""

import argparse
import random
import sys

ROWS = 256
LOOKAHEAD_BEATS = 3
QUEUE_DEPTH = 4


def clamp(value, low, high):
    return max(low, min(high, value))


def bank_of(row, word, policy):
    if policy == "plain":
        return 2 * (row & 1) + (word & 1)
    return 2 * (row & 1) + (((row >> 1) ^ word) & 1)


class Beat:
    """Words that one output beat needs, in fetch priority order."""

    def __init__(self, frame, y, c, fx, fy, last_row):
        self.frame = frame
        self.y = y
        self.c = c
        tops = []
        bottoms = []
        lefts = []
        rights = []
        for i in range(4):
            x = 4 * c + i
            sx = 16 * x + fx[i]
            sy = 16 * y + fy[i]
            ix, ax = sx >> 4, sx & 15
            iy, ay = sy >> 4, sy & 15
            left = clamp(ix, 0, 255)
            right = left if ax == 0 else clamp(ix + 1, 0, 255)
            top = min(clamp(iy, 0, 255), last_row)
            bottom = top if ay == 0 else min(clamp(iy + 1, 0, 255), last_row)
            tops.append(top)
            bottoms.append(bottom)
            lefts.append(left)
            rights.append(right)
        self.base_row = min(tops)
        self.base_word = lefts[0] >> 3
        need = set()
        for i in range(4):
            for row in (tops[i], bottoms[i]):
                for column in (lefts[i], rights[i]):
                    j = row - self.base_row
                    m = (column >> 3) - self.base_word
                    if not (0 <= j <= 2 and 0 <= m <= 1):
                        raise ValueError("beat (%d, %d) spans more than 3 rows or 2 words" % (y, c))
                    need.add((j, m))
        self.items = []
        for j in range(3):
            for m in range(2):
                if (j, m) in need:
                    global_row = (frame * ROWS + self.base_row + j) % 1024
                    self.items.append((global_row, self.base_word + m))


class Window:
    def __init__(self):
        self.tag = None
        self.words = [None, None, None]


def present(windows, item):
    row, word = item
    window = windows[row % 4]
    return window.tag == row and window.words[word % 3] == word


def conflicts(item, older):
    row, word = item
    for other_row, other_word in older:
        if other_row % 4 != row % 4:
            continue
        if other_row != row:
            return True
        if other_word % 3 == word % 3 and other_word != word:
            return True
    return False


class Schedule:
    def __init__(self, bank_policy="xor", lookahead=LOOKAHEAD_BEATS, queue_depth=QUEUE_DEPTH,
                 writes_first=False):
        self.bank_policy = bank_policy
        self.writes_first = writes_first
        self.lookahead = lookahead
        self.queue_depth = queue_depth
        self.windows = [Window() for _ in range(4)]
        self.beats = []
        self.queue = []
        self.cycles = 0
        self.issued = 0
        self.stalls = 0
        self.forced_writes = 0
        self.largest_queue = 0
        self.bank_busy = [0, 0, 0, 0]

    def cycle(self, arriving, incoming):
        """One clock cycle. arriving: (row, word) input word or None.
        incoming: the next beat of the field stream or None.
        Returns True when incoming was taken."""
        banks = set()
        forced = None
        if arriving is not None and len(self.queue) == self.queue_depth:
            forced = self.queue[0]
        elif self.writes_first and self.queue:
            forced = self.queue[0]
        if forced is not None:
            banks.add(forced[0])

        # fetch grants, soonest needed first
        grants = []
        older = []
        for beat in self.beats:
            for item in beat.items:
                if present(self.windows, item):
                    continue
                bank = bank_of(item[0] % ROWS, item[1], self.bank_policy)
                if bank in banks or conflicts(item, older):
                    continue
                banks.add(bank)
                grants.append(item)
            older.extend(beat.items)
        fetch_banks = set(banks)
        if forced is not None:
            fetch_banks.discard(forced[0])
        for bank in fetch_banks:
            self.bank_busy[bank] += 1
        for row, word in grants:
            window = self.windows[row % 4]
            if window.tag != row:
                window.tag = row
                window.words = [None, None, None]
        for row, word in grants:
            self.windows[row % 4].words[word % 3] = word

        # issue of the oldest beat
        issue = False
        if self.beats:
            complete = all(present(self.windows, item) for item in self.beats[0].items)
            started = len(self.beats) == self.lookahead or incoming is None or self.beats[0].c != 0
            if complete and started:
                issue = True
            elif len(self.beats) == self.lookahead:
                self.stalls += 1

        # one write a cycle, on a bank without a fetch
        if forced is not None:
            self.queue.pop(0)
            if arriving is not None and len(self.queue) == self.queue_depth - 1:
                self.forced_writes += 1
            self.bank_busy[forced[0]] += 1
        else:
            for index, entry in enumerate(self.queue):
                if entry[0] not in banks:
                    self.queue.pop(index)
                    self.bank_busy[entry[0]] += 1
                    break
        if arriving is not None:
            row, word = arriving
            self.queue.append((bank_of(row, word, self.bank_policy), row, word))
        self.largest_queue = max(self.largest_queue, len(self.queue))

        if issue:
            self.beats.pop(0)
            self.issued += 1
        taken = False
        if incoming is not None and len(self.beats) < self.lookahead:
            self.beats.append(incoming)
            taken = True
        self.cycles += 1
        return taken


def run(field, rows, bank_policy="xor", lookahead=LOOKAHEAD_BEATS, input_offset=100,
        input_phase=0, frame=0, last_row=255, writes_first=False):
    """Stream the output rows through the schedule with the input writing
    rows input_offset ahead at one beat a cycle and the output never stalled."""
    schedule = Schedule(bank_policy, lookahead, writes_first=writes_first)
    stream = []
    for y in rows:
        for c in range(64):
            fx = [field[0](y, 4 * c + i) for i in range(4)]
            fy = [field[1](y, 4 * c + i) for i in range(4)]
            stream.append(Beat(frame, y, c, fx, fy, last_row))
    position = 0
    input_cycle = input_phase
    while position < len(stream) or schedule.beats:
        arriving = None
        if input_cycle % 2 == 1:
            beat_index = input_cycle // 2
            row = (rows[0] + input_offset + beat_index // 32) % 128
            arriving = (row, beat_index % 32)
        input_cycle += 1
        incoming = stream[position] if position < len(stream) else None
        if schedule.cycle(arriving, incoming):
            position += 1
    return schedule


def round_half_up(value):
    return int(value + 0.5) if value >= 0 else -int(-value + 0.5)


def triangle(slope, phase, direction, amplitude=200):
    """Field in 1/16 pixel that ramps at slope (1/16 pixel per pixel)
    between -amplitude and +amplitude, offset by phase."""
    period = 2 * 2 * amplitude

    def value(x):
        u = (slope * x) % period
        v = u if u <= 2 * amplitude else period - u
        return clamp(phase + direction * (round_half_up(v) - amplitude), -220, 220)
    return value


def patch_field(grid):
    """Shift field F of the specification from a 7x7 grid of values V."""
    def axis_weights(position):
        t = clamp(position - 32, 0, 192)
        j0 = min(t >> 5, 6)
        j1 = min(j0 + 1, 6)
        return j0, j1, t - 32 * j0

    def value(y, x):
        k0, k1, ty = axis_weights(y)
        j0, j1, tx = axis_weights(x)
        a = ((32 - tx) * (32 - ty) * grid[k0][j0] + tx * (32 - ty) * grid[k0][j1]
             + (32 - tx) * ty * grid[k1][j0] + tx * ty * grid[k1][j1])
        return (a + 128) >> 8
    return value


def random_grid(rng, limit=55, step=16, extreme=False):
    """7x7 values whose neighbours differ by at most step."""
    grid = [[0] * 7 for _ in range(7)]
    for k in range(7):
        for j in range(7):
            low, high = -limit, limit
            if k > 0:
                low, high = max(low, grid[k - 1][j] - step), min(high, grid[k - 1][j] + step)
            if j > 0:
                low, high = max(low, grid[k][j - 1] - step), min(high, grid[k][j - 1] + step)
            if extreme:
                grid[k][j] = rng.choice((low, high))
            else:
                grid[k][j] = rng.randint(low, high)
    return grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", choices=("xor", "plain"), default="xor",
                        help="bank mapping: {r[0], r[1]^w[0]} (xor) or {r[0], w[0]} (plain)")
    parser.add_argument("--lookahead", type=int, default=2,
                        help="beats of look-ahead for fetch decisions (default 2)")
    parser.add_argument("--writes-first", action="store_true",
                        help="give each bank to the oldest queued write before any fetch")
    parser.add_argument("--rows", type=int, default=6, help="output rows for each swept field")
    parser.add_argument("--frames", type=int, default=4, help="random patch-grid frames")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    depth = args.lookahead + 1
    rng = random.Random(args.seed)
    zero = lambda y, x: 0

    results = []

    def sweep(name, fields, rows):
        stalls = 0
        queue = 0
        forced = 0
        busy = 0.0
        worst = 0
        for field in fields:
            schedule = run(field, rows, args.bank, depth, input_offset=rng.randrange(90, 120),
                           input_phase=rng.randrange(2), writes_first=args.writes_first)
            stalls += schedule.stalls
            worst = max(worst, schedule.stalls)
            forced += schedule.forced_writes
            queue = max(queue, schedule.largest_queue)
            busy = max(busy, max(schedule.bank_busy) / schedule.cycles)
        results.append((name, len(fields), stalls, worst, forced, queue, busy))
        print("%-34s %5d %7d %6d %6d %5d %6.2f" % (name, len(fields), stalls, worst, forced, queue, busy),
              flush=True)

    print("%-34s %5s %7s %6s %6s %5s %6s" % ("field", "runs", "stalls", "worst", "forced", "queue", "busy"))
    rows = list(range(100, 100 + args.rows))
    for slope_name, slope in (("1/64", 0.25), ("1/16", 1.0), ("1/8", 2.0)):
        for direction in (1, -1):
            fields = []
            for phase_y in range(16):
                for phase_x in range(16):
                    vertical = triangle(slope, phase_y, direction)
                    fields.append(((lambda q: (lambda y, x: q))(phase_x),
                                   (lambda f: (lambda y, x: f(x)))(vertical)))
            sign = "+" if direction > 0 else "-"
            sweep("vertical slope %s%s" % (sign, slope_name), fields, rows)
    for slope_name, slope in (("1/64", 0.25), ("1/16", 1.0), ("1/8", 2.0)):
        for direction in (1, -1):
            fields = []
            for phase_y in range(16):
                for phase_x in range(16):
                    horizontal = triangle(slope, phase_x, direction)
                    fields.append(((lambda f: (lambda y, x: f(x)))(horizontal),
                                   (lambda q: (lambda y, x: q))(phase_y)))
            sign = "+" if direction > 0 else "-"
            sweep("horizontal slope %s%s" % (sign, slope_name), fields, rows)
    for dx in (1, -1):
        for dy in (1, -1):
            fields = []
            for phase_y in range(16):
                for phase_x in range(16):
                    horizontal = triangle(2.0, phase_x, dx)
                    vertical = triangle(2.0, phase_y, dy)
                    fields.append(((lambda f: (lambda y, x: f(x)))(horizontal),
                                   (lambda f: (lambda y, x: clamp(f(x) + 2 * (y - 100), -220, 220)))(vertical)))
            sweep("both 1/8, x %s, y %s, rising rows" % ("+" if dx > 0 else "-", "+" if dy > 0 else "-"),
                  fields, rows)
    fields = []
    for _ in range(args.frames):
        fields.append((patch_field(random_grid(rng)), patch_field(random_grid(rng))))
    sweep("random patch grids, whole frame", fields, list(range(ROWS)))
    fields = []
    for _ in range(args.frames):
        fields.append((patch_field(random_grid(rng, extreme=True)),
                       patch_field(random_grid(rng, extreme=True))))
    sweep("extreme patch grids, whole frame", fields, list(range(ROWS)))

    # the worst field: vertical zigzag at the limit against the fastest
    # horizontal stretch, every phase, rows advancing with the field
    zigzag_y = [[8 if (j + k) % 2 else -8 for j in range(7)] for k in range(7)]
    stretch_x = [[max(-55, min(55, 16 * j - 48)) for j in range(7)] for k in range(7)]
    fields = []
    for phase_y in range(16):
        for phase_x in range(16):
            fy = patch_field(zigzag_y)
            fx = patch_field(stretch_x)
            fields.append(((lambda f, p: (lambda y, x: clamp(f(y, x) + p, -220, 220)))(fx, phase_x),
                           (lambda f, p: (lambda y, x: clamp(f(y, x) + p, -220, 220)))(fy, phase_y)))
    sweep("worst constructed", fields, list(range(120, 120 + args.rows)))

    total = sum(r[2] for r in results)
    largest = max(r[5] for r in results)
    print("total stalls %d, largest queue depth %d" % (total, largest))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
