"""Bit-exact reference model of the Erdenet-MLC decoder, as fixed in the chapter "Decoding arithmetic"."""

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

GENERATORS = (0o133, 0o171, 0o145, 0o133)
TAIL_STEPS = 6
STATES = 64
INITIAL_METRIC = 96
METRIC_MODULO = 1024
BLOCK_STEPS = 64
LOOKAHEAD_STEPS = 176
SPREAD_LIMIT = 512

LEVELS_OF_MODULATION = (1, 2, 3)
AMPLITUDE_OF_MODULATION = (16, 8, 4)
T0_OF_INTERLEAVE = (None, 13, 21)


class SpreadError(AssertionError):
    """The 10-bit modulo comparison no longer matches the true order of the state metrics."""


@dataclass
class LevelConfig:
    interleave: int = 0
    steps_a: int = 0
    steps_b: int = 0
    period_a: int = 0
    period_b: int = 0
    pattern_a: int = 0
    pattern_b: int = 0
    tail: int = 0

    @property
    def information_bits(self):
        return self.steps_a + self.steps_b


@dataclass
class FrameConfig:
    modulation: int
    cells: int
    cells_a: int = 0
    iterations: int = 0
    metric_shift: int = 0
    pass1_use: int = 0
    pass2_use: int = 0
    levels: list = field(default_factory=lambda: [LevelConfig(), LevelConfig(), LevelConfig()])

    @property
    def level_count(self):
        return LEVELS_OF_MODULATION[self.modulation]

    def check(self):
        if self.modulation not in (0, 1, 2):
            raise ValueError(f"modulation {self.modulation} is not defined")
        if not 0 <= self.iterations <= 2:
            raise ValueError(f"ITERATIONS {self.iterations} is outside 0 to 2")
        if not 0 <= self.metric_shift <= 7:
            raise ValueError(f"METRIC_SHIFT {self.metric_shift} is outside 0 to 7")
        if not 1 <= self.cells <= 8192 or not 0 <= self.cells_a <= self.cells:
            raise ValueError(f"CELLS {self.cells} and CELLS_A {self.cells_a} do not fit")
        for level_index in range(self.level_count):
            level = self.levels[level_index]
            if level.interleave not in (0, 1, 2):
                raise ValueError(f"level {level_index}: interleaver mode {level.interleave}")
            if level.steps_a and not 1 <= level.period_a <= 8:
                raise ValueError(f"level {level_index}: PERIOD_A {level.period_a}")
            if level.steps_b and not 1 <= level.period_b <= 8:
                raise ValueError(f"level {level_index}: PERIOD_B {level.period_b}")
            positions_a, positions = code_position_counts(level)
            if positions_a != 2 * self.cells_a or positions != 2 * self.cells:
                raise ValueError(
                    f"level {level_index}: {positions_a} part A and {positions} code positions, "
                    f"the frame needs {2 * self.cells_a} and {2 * self.cells}")


# Staging-set registers

REGISTER_FRAME_MODE = 0x10
REGISTER_CELLS = 0x11
REGISTER_CELLS_A = 0x12
REGISTER_PASS1_USE = 0x13
REGISTER_PASS2_USE = 0x14
LEVEL_BLOCK_BASE = 0x20
LEVEL_BLOCK_STRIDE = 0x10


def frame_registers(config):
    """Staging-set writes (address, data) of a frame, every level's block included."""
    writes = [
        (REGISTER_FRAME_MODE, config.modulation | config.iterations << 2 | config.metric_shift << 4),
        (REGISTER_CELLS, config.cells),
        (REGISTER_CELLS_A, config.cells_a),
        (REGISTER_PASS1_USE, config.pass1_use),
        (REGISTER_PASS2_USE, config.pass2_use),
    ]
    for level_index in range(3):
        base = LEVEL_BLOCK_BASE + LEVEL_BLOCK_STRIDE * level_index
        level = config.levels[level_index] if level_index < config.level_count else LevelConfig()
        writes += [
            (base + 0x0, level.interleave),
            (base + 0x1, level.steps_a),
            (base + 0x2, level.steps_b),
            (base + 0x3, level.period_a | level.period_b << 4),
            (base + 0x4, level.pattern_a & 0xFFFF),
            (base + 0x5, level.pattern_a >> 16 & 0xFFFF),
            (base + 0x6, level.pattern_b & 0xFFFF),
            (base + 0x7, level.pattern_b >> 16 & 0xFFFF),
            (base + 0x8, level.tail & 0xFFFF),
            (base + 0x9, level.tail >> 16 & 0xFF),
        ]
    return writes


def config_from_registers(writes):
    """Frame configuration from staging-set writes, applied in order over reset values."""
    registers = {}
    for address, data in writes:
        registers[address] = data & 0xFFFF

    def read(address, mask=0xFFFF):
        return registers.get(address, 0) & mask

    mode = read(REGISTER_FRAME_MODE)
    config = FrameConfig(
        modulation=mode & 3,
        iterations=mode >> 2 & 3,
        metric_shift=mode >> 4 & 7,
        cells=read(REGISTER_CELLS, 0x3FFF),
        cells_a=read(REGISTER_CELLS_A, 0x3FFF),
        pass1_use=read(REGISTER_PASS1_USE, 0x1FF),
        pass2_use=read(REGISTER_PASS2_USE, 0x1FF),
        levels=[],
    )
    for level_index in range(3):
        base = LEVEL_BLOCK_BASE + LEVEL_BLOCK_STRIDE * level_index
        periods = read(base + 0x3, 0xFF)
        config.levels.append(LevelConfig(
            interleave=read(base + 0x0, 3),
            steps_a=read(base + 0x1, 0x3FFF),
            steps_b=read(base + 0x2, 0x3FFF),
            period_a=periods & 0xF,
            period_b=periods >> 4,
            pattern_a=read(base + 0x4) | read(base + 0x5) << 16,
            pattern_b=read(base + 0x6) | read(base + 0x7) << 16,
            tail=read(base + 0x8) | read(base + 0x9, 0xFF) << 16,
        ))
    return config


# Bit interleaver

@lru_cache(maxsize=None)
def _interleaver(length, t0):
    if t0 is None or length == 0:
        positions = np.arange(length, dtype=np.int64)
        positions.flags.writeable = False
        return positions
    if length < 16:
        raise ValueError(f"an interleaved part needs at least 16 bits, not {length}")
    size = 1
    while size < length:
        size *= 2
    increment = size // 4 - 1
    positions = np.empty(length, np.int64)
    positions[0] = 0
    value = 0
    count = 1
    while count < length:
        value = (t0 * value + increment) % size
        if value < length:
            positions[count] = value
            count += 1
    positions.flags.writeable = False
    return positions


def interleaver(length, mode):
    """Code position of each channel bit of one part."""
    return _interleaver(length, T0_OF_INTERLEAVE[mode])


def level_code_positions(config, level_index):
    """Code position of every channel bit of a level, both parts."""
    mode = config.levels[level_index].interleave
    bits_a = 2 * config.cells_a
    bits_b = 2 * (config.cells - config.cells_a)
    return np.concatenate([interleaver(bits_a, mode), bits_a + interleaver(bits_b, mode)])


# Mother code and puncturing

# Output labels of the transition into state n from predecessor {n[4:0], d}, indexed [d, n]
def _transition_labels():
    labels = np.zeros((2, STATES), np.int64)
    for state in range(STATES):
        for oldest in range(2):
            register = state << 1 | oldest
            label = 0
            for output, generator in enumerate(GENERATORS):
                label |= (bin(register & generator).count("1") & 1) << output
            labels[oldest, state] = label
    return labels


TRANSITION_LABELS = _transition_labels()
PREDECESSORS = np.array([[(state & 31) << 1 | oldest for state in range(STATES)] for oldest in range(2)])
STATE_COLUMNS = np.arange(STATES)


def puncture_mask(level):
    """Transmitted outputs of each trellis step, shape (T, 4)."""
    def pattern_columns(pattern, period, steps):
        if steps == 0:
            return np.zeros((0, 4), bool)
        if not 1 <= period <= 8:
            raise ValueError(f"puncturing period {period} is outside 1 to 8")
        columns = np.arange(steps) % period
        bit_index = 4 * columns[:, None] + np.arange(4)[None, :]
        return (pattern >> bit_index) & 1 == 1

    part_a = pattern_columns(level.pattern_a, level.period_a, level.steps_a)
    part_b = pattern_columns(level.pattern_b, level.period_b, level.steps_b)
    tail_bits = 4 * np.arange(TAIL_STEPS)[:, None] + np.arange(4)[None, :]
    tail = (level.tail >> tail_bits) & 1 == 1
    return np.concatenate([part_a, part_b, tail])


def code_position_counts(level):
    """Code positions of part A and of the whole level."""
    mask = puncture_mask(level)
    return int(mask[:level.steps_a].sum()), int(mask.sum())


def encode(trellis_bits):
    """Mother-code outputs (T, 4) of all T trellis bits, tail bits included."""
    bits = np.concatenate([np.zeros(6, np.int64), np.asarray(trellis_bits, np.int64)])
    steps = len(bits) - 6
    outputs = np.zeros((steps, 4), np.int64)
    for output, generator in enumerate(GENERATORS):
        for delay in range(7):
            if generator >> (6 - delay) & 1:
                outputs[:, output] ^= bits[6 - delay:6 - delay + steps]
    return outputs


def puncture(outputs, level):
    """Transmitted bits in code order."""
    return outputs[puncture_mask(level)].astype(np.uint8)


def encode_level(information_bits, level):
    """Coded bits of a level in code order, from its information bits."""
    trellis_bits = np.concatenate([np.asarray(information_bits, np.int64), np.zeros(TAIL_STEPS, np.int64)])
    return puncture(encode(trellis_bits), level)


# Mapping and soft metrics

def point_values(modulation):
    """Odd integer v of every level-bit combination b (b0 in bit 0)."""
    levels = LEVELS_OF_MODULATION[modulation]
    combos = np.arange(1 << levels)
    return (1 << levels) - 1 - 2 * combos


def map_bits(modulation, level_bits):
    """Component values A*v of channel bits, from an array (levels, bits) of level bits."""
    combos = np.zeros(level_bits.shape[1], np.int64)
    for level_index in range(level_bits.shape[0]):
        combos |= level_bits[level_index].astype(np.int64) << level_index
    return AMPLITUDE_OF_MODULATION[modulation] * point_values(modulation)[combos]


def soft_metrics(modulation, components, channel_state, level_index, known, metric_shift):
    """4-bit metrics {sign, magnitude} of one level for every channel bit.

    known maps each level in K to its decided bits in channel order.
    """
    amplitude = AMPLITUDE_OF_MODULATION[modulation]
    values = point_values(modulation)
    combos = np.arange(len(values))
    r = components.astype(np.int64)[:, None]
    distance = (r - amplitude * values[None, :]) ** 2
    allowed = np.ones(distance.shape, bool)
    for other, bits in known.items():
        allowed &= ((combos[None, :] >> other) & 1) == bits.astype(np.int64)[:, None]
    own_bit = (combos >> level_index) & 1
    infinity = np.int64(1) << 40
    d0 = np.where(allowed & (own_bit == 0)[None, :], distance, infinity).min(axis=1)
    d1 = np.where(allowed & (own_bit == 1)[None, :], distance, infinity).min(axis=1)
    difference = d1 - d0
    if np.any(difference % (4 * amplitude)):
        raise AssertionError("D1 - D0 is not a multiple of 4*A")
    llr = difference // (4 * amplitude)
    weighted = llr * channel_state.astype(np.int64)
    magnitude = np.minimum(7, np.abs(weighted) >> metric_shift)
    sign = (weighted < 0).astype(np.int64)
    return (sign << 3 | magnitude).astype(np.uint8)


# Viterbi decoder

@dataclass
class ViterbiResult:
    trellis_bits: np.ndarray
    max_spread: int
    max_candidate_difference: int


def branch_metrics(metrics, level):
    """Branch metric of every step and 4-bit label, shape (T, 16)."""
    mask = puncture_mask(level)
    metrics = np.asarray(metrics, np.int64)
    if len(metrics) != mask.sum():
        raise ValueError(f"{len(metrics)} metrics for {mask.sum()} code positions")
    sign = np.zeros(mask.shape, np.int64)
    magnitude = np.zeros(mask.shape, np.int64)
    sign[mask] = metrics >> 3 & 1
    magnitude[mask] = metrics & 7
    label_bits = (np.arange(16)[:, None] >> np.arange(4)[None, :]) & 1
    disagree = sign[:, None, :] != label_bits[None, :, :]
    return (magnitude[:, None, :] * disagree).sum(axis=2)


def add_compare_select(branch):
    """Forward recursion: decisions (T, 64), true state metrics (T, 64), largest |m1 - m0|."""
    steps = branch.shape[0]
    decisions = np.zeros((steps, STATES), bool)
    history = np.zeros((steps, STATES), np.int64)
    largest_difference = 0
    metric = np.full(STATES, INITIAL_METRIC, np.int64)
    metric[0] = 0
    for t in range(steps):
        candidates = metric[PREDECESSORS] + branch[t][TRANSITION_LABELS]
        difference = candidates[1] - candidates[0]
        decision = (difference & (METRIC_MODULO - 1)) >= METRIC_MODULO // 2
        metric = candidates[decision.astype(np.int64), STATE_COLUMNS]
        decisions[t] = decision
        history[t] = metric
        largest = int(np.abs(difference).max())
        if largest > largest_difference:
            largest_difference = largest
    return decisions, history, largest_difference


def trace_back(decisions, history, lookahead=LOOKAHEAD_STEPS):
    """Decoded bit of every trellis step, from 64-step blocks each traced from lookahead steps beyond it.

    A lookahead of None traces the whole trellis once from state 0 after the last step.
    """
    steps = decisions.shape[0]
    bits = np.zeros(steps, np.uint8)
    block_count = (steps + BLOCK_STEPS - 1) // BLOCK_STEPS
    first = np.arange(block_count) * BLOCK_STEPS
    last = np.minimum(first + BLOCK_STEPS - 1, steps - 1)
    if lookahead is None:
        from_best = np.zeros(block_count, bool)
    else:
        from_best = first + BLOCK_STEPS - 1 + lookahead <= steps - 1
    start = np.where(from_best, first + BLOCK_STEPS - 1 + (lookahead or 0), steps - 1)
    best = np.argmin(history, axis=1)
    state = np.where(from_best, best[start], 0)
    longest = int((start - first).max()) + 1
    for k in range(longest):
        t = start - k
        active = t >= first
        t_safe = np.where(active, t, 0)
        out = active & (t <= last)
        bits[t_safe[out]] = state[out] >> 5
        previous = (state & 31) << 1 | decisions[t_safe, state]
        state = np.where(active, previous, state)
    return bits


def viterbi_decode(metrics, level, lookahead=LOOKAHEAD_STEPS):
    """Decoded bits of all T steps of a level from its metrics in code order."""
    branch = branch_metrics(metrics, level)
    decisions, history, largest_difference = add_compare_select(branch)
    spread = int((history.max(axis=1) - history.min(axis=1)).max())
    # The metrics before step 0 already spread by INITIAL_METRIC
    spread = max(spread, INITIAL_METRIC)
    if spread >= SPREAD_LIMIT or largest_difference >= SPREAD_LIMIT:
        raise SpreadError(f"state-metric spread {spread}, candidate difference {largest_difference}")
    bits = trace_back(decisions, history, lookahead)
    return ViterbiResult(bits, spread, largest_difference)


def engine_pass(metrics, level, final):
    """One level decoded in one pass: the bits the engine writes, and the Viterbi statistics."""
    result = viterbi_decode(metrics, level)
    if final:
        written = result.trellis_bits[:level.information_bits].astype(np.uint8)
    else:
        written = puncture(encode(result.trellis_bits), level)
    return written, result


def pack_words(bits, width):
    """Bit k in bit k % width of word k / width, the last word zero-filled."""
    bits = np.asarray(bits, np.int64)
    count = (len(bits) + width - 1) // width
    padded = np.zeros(count * width, np.int64)
    padded[:len(bits)] = bits
    words = []
    for index in range(count):
        chunk = padded[index * width:(index + 1) * width]
        words.append(int(sum(int(bit) << position for position, bit in enumerate(chunk))))
    return words


def pack_metric_words(metrics):
    """Metric k in bits 4*(k % 16) + 3 down to 4*(k % 16) of 64-bit word k / 16."""
    metrics = np.asarray(metrics, np.int64)
    count = (len(metrics) + 15) // 16
    padded = np.zeros(count * 16, np.int64)
    padded[:len(metrics)] = metrics
    return [int(sum(int(value) << (4 * position) for position, value in enumerate(padded[i * 16:(i + 1) * 16])))
            for i in range(count)]


def unpack_metric_words(words, count):
    metrics = np.zeros(len(words) * 16, np.uint8)
    for index, word in enumerate(words):
        for position in range(16):
            metrics[16 * index + position] = word >> (4 * position) & 15
    return metrics[:count]


def pack_bytes(bits):
    """First bit in bit 7, a last partial byte filled with zeros."""
    bits = np.asarray(bits, np.uint8)
    return bytes(np.packbits(bits, bitorder="big"))


# Frame decoding

@dataclass
class PassRecord:
    metrics: list
    written: list
    known_levels: list
    max_spread: int


@dataclass
class FrameResult:
    data: bytes
    information_bits: list
    passes: list
    max_spread: int
    max_candidate_difference: int


def unpack_cells(cells):
    """I, Q and channel state of 16-bit cells {I[5:0], Q[5:0], CS[3:0]}."""
    cells = np.asarray(cells, np.int64)
    i_value = cells >> 10 & 63
    q_value = cells >> 4 & 63
    i_value = np.where(i_value >= 32, i_value - 64, i_value)
    q_value = np.where(q_value >= 32, q_value - 64, q_value)
    return i_value, q_value, cells & 15


def pack_cells(i_value, q_value, channel_state):
    i_value = np.asarray(i_value, np.int64)
    q_value = np.asarray(q_value, np.int64)
    if np.any(i_value < -32) or np.any(i_value > 31) or np.any(q_value < -32) or np.any(q_value > 31):
        raise ValueError("component outside 6-bit two's complement")
    return (i_value & 63) << 10 | (q_value & 63) << 4 | (np.asarray(channel_state, np.int64) & 15)


def known_levels(config, pass_index, level_index):
    if pass_index == 0:
        return []
    use = config.pass1_use if pass_index == 1 else config.pass2_use
    field_bits = use >> (3 * level_index) & 7
    return [other for other in range(config.level_count)
            if other != level_index and field_bits >> other & 1]


def decode_frame(config, cells, keep_passes=False):
    """Decoded byte stream of one frame of 16-bit cells."""
    config.check()
    cells = np.asarray(cells, np.int64)
    if len(cells) != config.cells:
        raise ValueError(f"{len(cells)} cells for CELLS {config.cells}")
    i_value, q_value, channel_state = unpack_cells(cells)
    components = np.empty(2 * config.cells, np.int64)
    components[0::2] = i_value
    components[1::2] = q_value
    component_state = np.repeat(channel_state, 2)

    level_count = config.level_count
    positions = [level_code_positions(config, p) for p in range(level_count)]
    decisions = [None] * level_count
    passes = []
    spread = 0
    candidate_difference = 0
    for pass_index in range(1 + config.iterations):
        final = pass_index == config.iterations

        # Sweep
        metrics = []
        known_record = []
        for p in range(level_count):
            known_list = known_levels(config, pass_index, p)
            known = {q: decisions[q][positions[q]] for q in known_list}
            channel_metrics = soft_metrics(config.modulation, components, component_state, p, known,
                                           config.metric_shift)
            code_metrics = np.zeros(2 * config.cells, np.uint8)
            code_metrics[positions[p]] = channel_metrics
            metrics.append(code_metrics)
            known_record.append(known_list)

        # Decode
        written = []
        pass_spread = 0
        for p in range(level_count):
            bits, result = engine_pass(metrics[p], config.levels[p], final)
            written.append(bits)
            pass_spread = max(pass_spread, result.max_spread)
            candidate_difference = max(candidate_difference, result.max_candidate_difference)
        spread = max(spread, pass_spread)
        decisions = written
        passes.append(PassRecord(metrics if keep_passes else None, written if keep_passes else None,
                                 known_record, pass_spread))

    data = pack_bytes(output_bits(config, decisions))
    return FrameResult(data, decisions, passes, spread, candidate_difference)


def output_bits(config, information_bits):
    """Multiplex-frame order of per-level information bits: part A of every level, then part B."""
    level_count = config.level_count
    stream = [np.asarray(information_bits[p][:config.levels[p].steps_a]) for p in range(level_count)]
    stream += [np.asarray(information_bits[p][config.levels[p].steps_a:config.levels[p].information_bits])
               for p in range(level_count)]
    return np.concatenate(stream).astype(np.uint8)


def encode_frame(config, information_bits):
    """Component values A*v in channel order of a frame, from per-level information bits."""
    level_count = config.level_count
    channel_bits = np.zeros((level_count, 2 * config.cells), np.uint8)
    for p in range(level_count):
        coded = encode_level(information_bits[p], config.levels[p])
        if len(coded) != 2 * config.cells:
            raise ValueError(f"level {p} gives {len(coded)} coded bits for {config.cells} cells")
        channel_bits[p] = coded[level_code_positions(config, p)]
    return map_bits(config.modulation, channel_bits)
