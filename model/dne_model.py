import numpy as np

SYNC_CODE = 0xA5C3
TYPE_CONFIG = 1
TYPE_WEIGHTS = 2
TYPE_PLANE = 3
TYPE_STATUS = 4

INPUT_WIDTH = 22
OUTPUT_WIDTH = 16
CHANNELS = 16
TAPS = 27
PLANE_BEATS = 121
WEIGHT_WORDS = 244
WEIGHT_BEATS = 4 * WEIGHT_WORDS
RESULT_BEATS = 64
RING_SLOTS = 6
RESET_MINIMUM = 8

LAYER_ONE_CYCLES = 7
FEATURE_CYCLES = 54
LAYER_TWO_SEGMENTS = 21
SEGMENT_CYCLES = 4 * FEATURE_CYCLES

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
MASK64 = (1 << 64) - 1

STATUS_COUNTERS = MASK64 & ~0xffff
STATUS_BUSY = 1 << 3
STATUS_OPEN = 1 << 2
STATUS_WEIGHTS = 1 << 1
STATUS_CONFIG = 1 << 0

# The schedule estimate only orders status replies among result beats and
# sizes the runs. No result value depends on it.
LAYER_ONE_PLANE = 700
LAYER_TWO_PLANE = 4536
LAYER_THREE_PLANE = 864
LAYER_GAP = 24
STEP_GAP = 32
RING_WRITE_DELAY = 4
RESULT_LATENCY = 17
REPLY_LATENCY = 2
REPLY_SPREAD = 22
LOOSE_MARGIN = 400
IDLE_MARGIN = 50
BUSY_MARGIN = 1000
UNSYNCED_IDLE_MARGIN = 3000
SYNC_WINDOW = 300


def tap_offsets(tap):
    return tap // 9, (tap // 3) % 3, tap % 3


def feature_cycle(cycle):
    window = cycle // 6
    dz = window // 3
    dy = window % 3
    dx = (cycle % 6) // 2
    group = cycle % 2
    return 9 * dz + 3 * dy + dx, group


def signed8(value):
    value &= 0xff
    return value - 256 if value & 0x80 else value


# arithmetic

def sat32(value):
    return np.clip(value, INT32_MIN, INT32_MAX)


def accumulate(total, dot):
    return sat32(np.asarray(total, dtype=np.int64) + np.asarray(dot, dtype=np.int64))


def requantize(total, shift):
    total = np.asarray(total, dtype=np.int64)
    if shift == 0:
        return total.copy()
    floor = total >> shift
    rest = total & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    round_up = (rest > half) | ((rest == half) & ((floor & 1) == 1))
    return floor + round_up


def is_tie(total, shift):
    total = np.asarray(total, dtype=np.int64)
    if shift == 0:
        return np.zeros(total.shape, dtype=bool)
    return (total & ((1 << shift) - 1)) == (1 << (shift - 1))


def relu8(value):
    return np.clip(value, 0, 255)


def sat16(value):
    return np.clip(value, -32768, 32767)


# layers

def layer_one_dot(high, low, weight):
    return high * weight * 256 + low * weight


def layer_one_sums(volume, w1):
    volume = np.asarray(volume, dtype=np.int64)
    planes = volume.shape[0] - 2
    width = volume.shape[1] - 2
    high = volume >> 8
    low = volume & 0xff
    total = np.zeros((planes, width, width, CHANNELS), dtype=np.int64)
    for cycle in range(LAYER_ONE_CYCLES):
        dot = np.zeros_like(total)
        for tap in range(4 * cycle, min(4 * cycle + 4, TAPS)):
            dz, dy, dx = tap_offsets(tap)
            window = (slice(dz, dz + planes), slice(dy, dy + width), slice(dx, dx + width))
            weight = np.asarray(w1, dtype=np.int64)[:, tap]
            dot += layer_one_dot(high[window][..., None], low[window][..., None], weight)
        total = accumulate(total, dot)
    return total


def feature_sums(features, weights):
    features = np.asarray(features, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    planes = features.shape[0] - 2
    width = features.shape[1] - 2
    total = np.zeros((planes, width, width, weights.shape[0]), dtype=np.int64)
    for cycle in range(FEATURE_CYCLES):
        tap, group = feature_cycle(cycle)
        dz, dy, dx = tap_offsets(tap)
        channels = slice(8 * group, 8 * group + 8)
        patch = features[dz:dz + planes, dy:dy + width, dx:dx + width, channels]
        dot = patch @ weights[:, channels, tap].T
        total = accumulate(total, dot)
    return total


def count_events(stats, name, mask):
    if stats is not None:
        stats[name] = stats.get(name, 0) + int(np.count_nonzero(mask))


def brick_outputs(volume, weights, shifts, stats=None):
    w1, w2, w3 = weights
    s1, s2, s3 = shifts
    volume = np.asarray(volume, dtype=np.int64)

    sums = layer_one_sums(volume, w1)
    rounded = requantize(sums, s1)
    count_events(stats, "relu", rounded < 0)
    count_events(stats, "saturate8", rounded > 255)
    count_events(stats, "tie_layer_one", is_tie(sums, s1) & (rounded >= 0) & (rounded <= 255))
    first = relu8(rounded)

    sums = feature_sums(first, w2)
    rounded = requantize(sums, s2)
    count_events(stats, "relu", rounded < 0)
    count_events(stats, "saturate8", rounded > 255)
    count_events(stats, "tie_layer_two", is_tie(sums, s2) & (rounded >= 0) & (rounded <= 255))
    second = relu8(rounded)

    sums = feature_sums(second, np.asarray(w3)[None])[..., 0]
    rounded = requantize(sums, s3)
    count_events(stats, "saturate16", (rounded < -32768) | (rounded > 32767))
    count_events(stats, "tie_layer_three", is_tie(sums, s3) & (rounded >= -32768) & (rounded <= 32767))
    correction = sat16(rounded)

    depth = volume.shape[0] - 6
    residual = volume[3:3 + depth, 3:3 + OUTPUT_WIDTH, 3:3 + OUTPUT_WIDTH]
    result = correction + residual
    count_events(stats, "residual_saturate", (result < -32768) | (result > 32767))
    return sat16(result)


# weight memory

def weight_words(w1, w2, w3):
    words = [0] * WEIGHT_WORDS
    for run in range(4):
        for cycle in range(LAYER_ONE_CYCLES):
            word, half = divmod(run * LAYER_ONE_CYCLES + cycle, 2)
            for lane in range(4):
                for slot in range(4):
                    tap = 4 * cycle + slot
                    if tap < TAPS:
                        bit = 128 * half + 32 * lane + 8 * slot
                        words[word] |= (int(w1[4 * run + lane][tap]) & 0xff) << bit
    for run in range(4):
        for cycle in range(FEATURE_CYCLES):
            tap, group = feature_cycle(cycle)
            word = 14 + FEATURE_CYCLES * run + cycle
            for lane in range(4):
                for multiplier in range(8):
                    value = int(w2[4 * run + lane][8 * group + multiplier][tap]) & 0xff
                    words[word] |= value << (8 * (8 * lane + multiplier))
    for cycle in range(FEATURE_CYCLES):
        tap, group = feature_cycle(cycle)
        word = 230 + cycle // 4
        for multiplier in range(8):
            value = int(w3[8 * group + multiplier][tap]) & 0xff
            words[word] |= value << (64 * (cycle % 4) + 8 * multiplier)
    return words


def decode_weights(words):
    w1 = np.zeros((CHANNELS, TAPS), dtype=np.int64)
    w2 = np.zeros((CHANNELS, CHANNELS, TAPS), dtype=np.int64)
    w3 = np.zeros((CHANNELS, TAPS), dtype=np.int64)
    for run in range(4):
        for cycle in range(LAYER_ONE_CYCLES):
            word, half = divmod(run * LAYER_ONE_CYCLES + cycle, 2)
            for lane in range(4):
                for slot in range(4):
                    tap = 4 * cycle + slot
                    if tap < TAPS:
                        bit = 128 * half + 32 * lane + 8 * slot
                        w1[4 * run + lane][tap] = signed8(words[word] >> bit)
    for run in range(4):
        for cycle in range(FEATURE_CYCLES):
            tap, group = feature_cycle(cycle)
            word = words[14 + FEATURE_CYCLES * run + cycle]
            for lane in range(4):
                for multiplier in range(8):
                    value = signed8(word >> (8 * (8 * lane + multiplier)))
                    w2[4 * run + lane][8 * group + multiplier][tap] = value
    for cycle in range(FEATURE_CYCLES):
        tap, group = feature_cycle(cycle)
        word = words[230 + cycle // 4]
        for multiplier in range(8):
            w3[8 * group + multiplier][tap] = signed8(word >> (64 * (cycle % 4) + 8 * multiplier))
    return w1, w2, w3


# packets

def header(kind, fields=0):
    return (SYNC_CODE << 48) | ((kind & 0xf) << 44) | fields


def config_header(depth, shifts):
    s1, s2, s3 = shifts
    return header(TYPE_CONFIG, (depth & 0xff) | (s1 & 0x1f) << 8 | (s2 & 0x1f) << 16 | (s3 & 0x1f) << 24)


def weight_beats(words):
    return [(word >> (64 * part)) & MASK64 for word in words for part in range(4)]


def pack_voxels(voxels):
    flat = [int(value) & 0xffff for value in np.asarray(voxels).reshape(-1)]
    return [sum(flat[4 * k + j] << (16 * j) for j in range(4)) for k in range(len(flat) // 4)]


def unpack_voxels(beats, width):
    flat = [((beat >> (16 * j)) & 0xffff) for beat in beats for j in range(4)]
    values = np.array(flat, dtype=np.int64)
    values = np.where(values >= 32768, values - 65536, values)
    return values.reshape(width, width)


def plane_beats(plane):
    return pack_voxels(plane)


def result_beats(plane):
    return pack_voxels(plane)


def status_word(cycles, segments, errors, busy, input_open, weights_valid, config_valid):
    word = (cycles & 0xffffffff) << 32
    word |= (segments & 0xffff) << 16
    word |= min(errors, 255) << 8
    word |= int(busy) << 3 | int(input_open) << 2 | int(weights_valid) << 1 | int(config_valid)
    return word


# port model

class Brick:
    def __init__(self, number, depth, shifts, weights, floor):
        self.number = number
        self.depth = depth
        self.shifts = shifts
        self.weights = weights
        self.floor = floor
        self.planes = []
        self.arrivals = []
        self.steps = {}

    @property
    def complete(self):
        return len(self.planes) == self.depth + 6

    def schedule(self):
        time = self.floor
        self.steps = {}
        for step in range(-2, self.depth + 3):
            layer_one = step <= self.depth + 1
            layer_two = step >= 1
            layer_three = step >= 3
            if layer_one:
                needed = step + 4
                if needed >= len(self.arrivals):
                    break
                time = max(time, self.arrivals[needed] + RING_WRITE_DELAY)
            start = time
            if layer_one:
                time += LAYER_ONE_PLANE
                if layer_two:
                    time += LAYER_GAP
            if layer_two:
                time += LAYER_TWO_PLANE
            third = None
            if layer_three:
                time += LAYER_GAP
                third = time
                time += LAYER_THREE_PLANE
            self.steps[step] = (start, time + STEP_GAP, third)
            time += STEP_GAP

    @property
    def start(self):
        return self.steps[-2][0] if -2 in self.steps else None

    @property
    def finish(self):
        last = self.depth + 2
        return self.steps[last][1] if last in self.steps else None

    def release_time(self, plane):
        nominal = [q - 2 if q < 3 else (q if q <= self.depth + 2 else self.depth + 2) for q in range(plane + 1)]
        step = max(nominal)
        if step not in self.steps:
            raise ValueError(f"brick {self.number}: plane {plane} release not yet known")
        return self.steps[step][1]

    def row_time(self, output, row):
        step = output + 3
        if step in self.steps:
            return self.steps[step][2] + FEATURE_CYCLES * row + FEATURE_CYCLES - 1 + RESULT_LATENCY
        return None

    def last_weight_read(self):
        return self.finish - STEP_GAP


class Port:
    def __init__(self):
        self.entries = []
        self.sequence = 0
        self.segment = 0
        self.time = 0
        self.stats = {}
        self.brick_count = 0
        self.bricks_by_number = {}
        self.status_checks = []
        self.clear(0)

    def clear(self, time):
        self.errors = 0
        self.config = None
        self.weights = None
        self.state = "header"
        self.buffer = []
        self.open_brick = None
        self.bricks = []
        self.accepted = []
        self.free_time = time
        self.synced_at = None
        self.drained_all = True

    def add(self, time, item):
        self.entries.append((self.segment, time, self.sequence, item))
        self.sequence += 1

    def error(self):
        self.errors += 1

    # timing estimate

    def previous_finish(self):
        if self.bricks:
            finish = self.bricks[-1].finish
            if finish is None:
                raise ValueError("a brick opened before the previous one is complete")
            return finish
        return self.free_time

    def ring_hold(self, time):
        if len(self.accepted) < RING_SLOTS:
            return time
        brick, plane = self.accepted[-RING_SLOTS]
        return max(time, brick.release_time(plane))

    def weight_hold(self, time):
        for brick in self.bricks:
            if brick.complete:
                time = max(time, brick.last_weight_read())
        return time

    def acceptance(self, last, data, time):
        if self.state != "header" or data >> 48 != SYNC_CODE:
            return time
        kind = (data >> 44) & 0xf
        if kind in (TYPE_CONFIG, TYPE_WEIGHTS) and self.open_brick is None:
            return self.weight_hold(time)
        if kind == TYPE_PLANE and self.config is not None and self.weights is not None and not last:
            return self.ring_hold(time)
        return time

    # decoder

    def beat(self, last, data, time):
        if self.state == "drop":
            if last:
                self.state = "header"
        elif self.state == "header":
            self.header(last, data, time)
        elif self.state == "weights":
            self.buffer.append(data)
            if len(self.buffer) < WEIGHT_BEATS:
                if last:
                    self.error()
                    self.state = "header"
            elif last:
                words = [sum(self.buffer[4 * w + p] << (64 * p) for p in range(4)) for w in range(WEIGHT_WORDS)]
                self.weights = decode_weights(words)
                self.state = "header"
            else:
                self.error()
                self.state = "drop"
        elif self.state == "plane":
            self.buffer.append(data)
            if len(self.buffer) < PLANE_BEATS:
                if last:
                    self.error()
                    self.state = "header"
            elif last:
                self.state = "header"
                self.plane_done(time)
            else:
                self.error()
                self.state = "drop"

    def header(self, last, data, time):
        kind = (data >> 44) & 0xf
        if data >> 48 != SYNC_CODE or kind not in (TYPE_CONFIG, TYPE_WEIGHTS, TYPE_PLANE, TYPE_STATUS):
            self.error()
            if not last:
                self.state = "drop"
        elif kind == TYPE_CONFIG:
            depth = data & 0xff
            if not last:
                self.error()
                self.state = "drop"
            elif self.open_brick is not None or depth == 0:
                self.error()
            else:
                shifts = ((data >> 8) & 0x1f, (data >> 16) & 0x1f, (data >> 24) & 0x1f)
                self.config = (depth, shifts)
        elif kind == TYPE_WEIGHTS:
            if self.open_brick is not None:
                self.error()
                if not last:
                    self.state = "drop"
            else:
                self.weights = None
                if last:
                    self.error()
                else:
                    self.state = "weights"
                    self.buffer = []
        elif kind == TYPE_PLANE:
            if self.config is None or self.weights is None:
                self.error()
                if not last:
                    self.state = "drop"
            elif last:
                self.error()
            else:
                self.state = "plane"
                self.buffer = []
        elif not last:
            self.error()
            self.state = "drop"
        else:
            self.status(time)

    def plane_done(self, time):
        plane = unpack_voxels(self.buffer, INPUT_WIDTH)
        if self.open_brick is None:
            depth, shifts = self.config
            brick = Brick(self.brick_count, depth, shifts, self.weights, self.previous_finish())
            self.brick_count += 1
            self.bricks_by_number[brick.number] = brick
            self.bricks.append(brick)
            self.open_brick = brick
        brick = self.open_brick
        self.accepted.append((brick, len(brick.planes)))
        brick.planes.append(plane)
        brick.arrivals.append(time)
        brick.schedule()
        if brick.complete:
            self.open_brick = None
            self.drained_all = False
            volume = np.array(brick.planes)
            self.emit_results(brick, brick_outputs(volume, brick.weights, brick.shifts, self.stats), time)

    def emit_results(self, brick, outputs, fallback):
        for output, plane in enumerate(outputs):
            beats = result_beats(plane)
            for row in range(OUTPUT_WIDTH):
                when = brick.row_time(output, row)
                if when is None:
                    when = fallback
                for part in range(4):
                    index = 4 * row + part
                    self.add(when + part, ("result", int(index == RESULT_BEATS - 1), beats[index]))

    # Counters and busy are exact only while the engine is surely idle, and busy
    # also well inside a brick. Other fields follow the stream order.
    def status(self, time):
        segments = LAYER_TWO_SEGMENTS * sum(brick.depth + 2 for brick in self.bricks if brick.complete)
        finishes = [brick.finish for brick in self.bricks]
        idle = self.open_brick is None and all(finish is not None for finish in finishes)
        if idle and finishes:
            margin = time - max(finishes)
            idle = margin >= IDLE_MARGIN if self.drained_all else margin >= UNSYNCED_IDLE_MARGIN
        word = status_word(SEGMENT_CYCLES * segments, segments, self.errors, False,
                           self.open_brick is not None, self.weights is not None, self.config is not None)
        mask = MASK64
        if not idle:
            mask &= ~(STATUS_COUNTERS | STATUS_BUSY)
            word &= ~(STATUS_COUNTERS | STATUS_BUSY)
            for brick in self.bricks:
                inside = brick.start is not None and time >= brick.start + BUSY_MARGIN
                if inside and (brick.finish is None or time <= brick.finish - BUSY_MARGIN):
                    mask |= STATUS_BUSY
                    word |= STATUS_BUSY
        reply = time + REPLY_LATENCY
        synced = self.synced_at is not None and time - self.synced_at < SYNC_WINDOW
        window = (reply, reply + REPLY_SPREAD) if synced else (reply - LOOSE_MARGIN, reply + LOOSE_MARGIN)
        self.status_checks.append((self.segment, window))
        self.add(reply, ("status", mask, word))

    # stream items

    def reset(self, cycles, time):
        if cycles < RESET_MINIMUM:
            raise ValueError(f"reset of {cycles} cycles is below the minimum of {RESET_MINIMUM}")
        # outputs that the cut brick could still produce, of which the bench
        # accepts any prefix before the reset
        brick = self.open_brick
        if brick is not None and len(brick.planes) >= 8:
            received = len(brick.planes)
            outputs = brick_outputs(np.array(brick.planes), brick.weights, brick.shifts)
            self.emit_results(brick, outputs[:received - 7], time)
        self.add(float("inf"), ("reset",))
        self.segment += 1
        self.clear(time + cycles)

    def drain(self, anchor, time):
        if anchor is None:
            pending = [entry[1] for entry in self.entries if entry[0] == self.segment]
            target = max(pending, default=time)
            self.drained_all = all(brick.complete for brick in self.bricks)
        else:
            number, output, row = anchor
            target = self.bricks_by_number[number].row_time(output, row) + 3
        self.add(target + 0.5, ("drain",))
        self.synced_at = max(time, int(target) + 1)
        return self.synced_at

    def run(self, items):
        time = 0
        for item in items:
            kind = item[0]
            if kind == "beat":
                _, last, data = item
                accepted = self.acceptance(last, data, time)
                if accepted > time:
                    self.synced_at = None
                self.beat(last, data, accepted)
                time = accepted + 1
            elif kind in ("idle", "wait"):
                time += item[1]
            elif kind == "reset":
                self.reset(item[1], time)
                time += item[1] + 2
            elif kind == "drain":
                time = self.drain(item[1] if len(item) > 1 else None, time)
            else:
                raise ValueError(f"unknown stimulus item {item!r}")
        self.time = time
        self.check_order()
        ordered = sorted(self.entries, key=lambda entry: (entry[0], entry[1], entry[2]))
        return [entry[3] for entry in ordered]

    def check_order(self):
        beats = {}
        for segment, time, _, item in self.entries:
            if item[0] == "result":
                beats.setdefault(segment, []).append(time)
        for segment, (low, high) in self.status_checks:
            close = [time for time in beats.get(segment, []) if low - 1 <= time <= high + 1]
            if close:
                raise ValueError(f"status reply near result beats at {close[0]}, order not certain")


def expected_outputs(items):
    port = Port()
    outputs = port.run(items)
    return outputs, port


# tile model

def tile_dot(layer, act, weights):
    dot = 0
    if layer == 1:
        for pair in range(4):
            low = (act >> (16 * pair)) & 0xff
            high = signed8(act >> (16 * pair + 8))
            dot += weights[2 * pair + 1] * high * 256 + weights[2 * pair] * low
    else:
        for multiplier in range(8):
            dot += weights[multiplier] * ((act >> (8 * multiplier)) & 0xff)
    return dot


def tile_result(layer, shift, totals):
    if layer == 3:
        return int(sat16(requantize(totals[0], shift))) & 0xffff
    word = 0
    for lane in range(4):
        word |= int(relu8(requantize(totals[lane], shift))) << (8 * lane)
    return word


def tile_results(lines):
    totals = [0, 0, 0, 0]
    results = []
    result_lines = []
    for index, line in enumerate(lines):
        if line[0] == "reset":
            # a result still in the tile's pipeline is removed by the reset
            while result_lines and index - result_lines[-1] <= 4:
                result_lines.pop()
                results.pop()
            continue
        if line[0] != "tap":
            continue
        _, valid, first, last, layer, shift, act, wgt = line
        if not valid:
            continue
        for lane in range(4):
            weights = [signed8(wgt >> (8 * (8 * lane + m))) for m in range(8)]
            base = 0 if first else totals[lane]
            totals[lane] = int(accumulate(base, tile_dot(layer, act, weights)))
        if last:
            results.append(tile_result(layer, shift, totals))
            result_lines.append(index)
    return results
