"""Stream-level reference model of jimma_scl, bit for bit with doc/interface.rst."""

import copy

import numpy as np

H_TAPS = 8
V_TAPS = 4
PHASES = 16
BLOCK_WORDS = 9 + 4 * H_TAPS + 16
PACKET_WORDS = 1 + 3 * BLOCK_WORDS
MAX_SRC_WIDTH = 3840
MAX_OUT_WIDTH = (2560, 1920, 1280)
RENDITIONS = 3
UNITY_STEP = 0x10000


def set_h_taps(taps):
    """Take the RTL's H_TAPS parameter (4 to 8) in place of 8, for the packet
    layout and the horizontal filter."""
    global H_TAPS, BLOCK_WORDS, PACKET_WORDS
    if not 4 <= taps <= 8:
        raise ValueError(f"H_TAPS {taps} is outside 4 .. 8")
    H_TAPS = taps
    BLOCK_WORDS = 9 + 4 * H_TAPS + 16
    PACKET_WORDS = 1 + 3 * BLOCK_WORDS


# sample flag bits, as packed by pack_sample
SOF = 1 << 10
EOL = 1 << 11
EOF = 1 << 12
CHROMA = 1 << 13


class Beat:
    __slots__ = ("data", "sof", "eol", "eof", "chroma", "cfg")

    def __init__(self, data, sof=0, eol=0, eof=0, chroma=0, cfg=0):
        self.data = data & 0xFFFFF
        self.sof = sof
        self.eol = eol
        self.eof = eof
        self.chroma = chroma
        self.cfg = cfg

    def word(self):
        return (self.data | self.sof << 20 | self.eol << 21 | self.eof << 22
                | self.chroma << 23 | self.cfg << 24)

    @staticmethod
    def from_word(word):
        return Beat(word & 0xFFFFF, word >> 20 & 1, word >> 21 & 1,
                    word >> 22 & 1, word >> 23 & 1, word >> 24 & 1)


def signed10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


def pack_sample(value, sof, eol, eof, chroma):
    return int(value) | sof << 10 | eol << 11 | eof << 12 | chroma << 13


# Configuration registers

class Rendition:
    def __init__(self):
        self.enable = 0
        self.out_width = 0
        self.out_height = 0
        self.h_step = 0
        self.v_step = 0
        self.h_phase_luma = 0
        self.h_phase_chroma = 0
        self.v_phase_luma = 0
        self.v_phase_chroma = 0
        self.h_table = [0] * (8 * H_TAPS)
        self.v_table = [0] * (8 * V_TAPS)


class Config:
    """Registers as the packet writes them, in place, before the field rules."""

    def __init__(self):
        self.src_width = 0
        self.rend = [Rendition() for _ in range(RENDITIONS)]
        self.staged_enable = [0] * RENDITIONS
        self.enable = [0] * RENDITIONS
        self.complete = False

    def write(self, index, word):
        if index == 0:
            self.src_width = word & 0xFFF
            return
        n, offset = divmod(index - 1, BLOCK_WORDS)
        rend = self.rend[n]
        if offset == 0:
            self.staged_enable[n] = word & 1
        elif offset == 1:
            rend.out_width = word & 0xFFF
        elif offset == 2:
            rend.out_height = word & 0xFFF
        elif offset <= 8:
            name = ("h_step", "v_step", "h_phase_luma", "h_phase_chroma",
                    "v_phase_luma", "v_phase_chroma")[offset - 3]
            setattr(rend, name, word & 0x3FFFF)
        elif offset < 9 + 4 * H_TAPS:
            m = offset - 9
            rend.h_table[2 * m] = signed10(word)
            rend.h_table[2 * m + 1] = signed10(word >> 10)
        else:
            m = offset - 9 - 4 * H_TAPS
            rend.v_table[2 * m] = signed10(word)
            rend.v_table[2 * m + 1] = signed10(word >> 10)


class StageSettings:
    """One stage's fields after the adjustment rules."""

    def __init__(self, config, n, in_width):
        rend = config.rend[n]
        self.in_width = in_width
        self.out_width = min(rend.out_width, MAX_OUT_WIDTH[n]) & ~3
        self.out_height = rend.out_height & ~1
        self.h_step = max(rend.h_step, UNITY_STEP)
        self.v_step = max(rend.v_step, UNITY_STEP)
        self.h_phase_luma = rend.h_phase_luma
        self.h_phase_chroma = rend.h_phase_chroma
        self.v_phase_luma = rend.v_phase_luma
        self.v_phase_chroma = rend.v_phase_chroma
        self.h_coef = phase_table(rend.h_table, H_TAPS)
        self.v_coef = phase_table(rend.v_table, V_TAPS)


def adjusted_src_width(config):
    return min(config.src_width, MAX_SRC_WIDTH) & ~3


def stage_settings(config):
    width = adjusted_src_width(config)
    stages = []
    for n in range(RENDITIONS):
        settings = StageSettings(config, n, width)
        stages.append(settings)
        width = settings.out_width
    return stages


def config_is_valid(config):
    """The specification's validity condition for a configuration."""
    if adjusted_src_width(config) < 8:
        return False
    for settings in stage_settings(config):
        if settings.out_width < 4 or settings.out_height < 2:
            return False
        checks = ((settings.h_phase_luma, settings.out_width, settings.in_width),
                  (settings.h_phase_chroma, settings.out_width // 2, settings.in_width // 2))
        for phase, n_out, n_in in checks:
            if phase + (n_out - 1) * settings.h_step >= n_in * 65536:
                return False
    return True


def phase_table(stored, taps):
    """Expand 8 stored sets into 16 phases through the mirror pairs."""
    sets = np.array(stored, dtype=np.int64).reshape(8, taps)
    table = np.zeros((PHASES, taps), dtype=np.int64)
    for p in range(PHASES):
        table[p] = sets[p] if p < 8 else sets[15 - p][::-1]
    return table


# Filters

def filter_positions(phase, step, count):
    pos = phase + np.arange(count, dtype=np.int64) * step
    return pos >> 16, (pos >> 12) & 15


# Codes 0 to 3 and 1020 to 1023 are timing references on the serial link
# behind the renditions, so every stage output is held within these.
OUTPUT_LOWEST = 4
OUTPUT_HIGHEST = 1019


def round_clamp(acc, lowest=0, highest=1023):
    return np.clip((acc + 128) >> 8, lowest, highest)


def horizontal(values, n_out, phase, step, coef):
    taps = coef.shape[1]
    n_in = len(values)
    i, p = filter_positions(phase, step, n_out)
    acc = np.zeros(n_out, dtype=np.int64)
    for k in range(taps):
        # TAPS/2 rounded up (interface, Filter arithmetic)
        index = np.clip(i - (taps + 1) // 2 + 1 + k, 0, n_in - 1)
        acc += coef[p, k] * values[index]
    return round_clamp(acc)


def horizontal_row(row, chroma, settings):
    if not chroma:
        return horizontal(row, settings.out_width, settings.h_phase_luma,
                          settings.h_step, settings.h_coef)
    pairs = settings.out_width // 2
    out = np.zeros(settings.out_width, dtype=np.int64)
    out[0::2] = horizontal(row[0::2], pairs, settings.h_phase_chroma,
                           settings.h_step, settings.h_coef)
    out[1::2] = horizontal(row[1::2], pairs, settings.h_phase_chroma,
                           settings.h_step, settings.h_coef)
    return out


def vertical_row(plane, i, p, coef):
    n_rows = len(plane)
    acc = np.zeros(len(plane[0]), dtype=np.int64)
    for k in range(V_TAPS):
        acc += coef[p, k] * plane[min(max(i - 1 + k, 0), n_rows - 1)]
    return round_clamp(acc, OUTPUT_LOWEST, OUTPUT_HIGHEST)


def scale_frame(rows, settings):
    """Scale one frame of (chroma, samples) rows; rows come out in completion order."""
    filtered = [(chroma, horizontal_row(row, chroma, settings)) for chroma, row in rows]
    planes = {0: [], 1: []}
    arrival = []
    for chroma, row in filtered:
        planes[chroma].append(row)
        arrival.append((chroma, len(planes[chroma]) - 1))

    # output row r of a plane waits for input row i + 2
    wanted = {}
    for chroma, count, phase in ((0, settings.out_height, settings.v_phase_luma),
                                 (1, settings.out_height // 2, settings.v_phase_chroma)):
        if not planes[chroma]:
            wanted[chroma] = ([], [])
            continue
        i, p = filter_positions(phase, settings.v_step, count)
        wanted[chroma] = (i, p)

    order = []
    pending = {0: list(range(len(wanted[0][0]))), 1: list(range(len(wanted[1][0])))}
    for chroma, index in arrival:
        i = wanted[chroma][0]
        while pending[chroma] and i[pending[chroma][0]] + 2 == index:
            order.append((chroma, pending[chroma].pop(0)))
    for chroma in (0, 1):
        order.extend((chroma, r) for r in pending[chroma])

    out = []
    for chroma, r in order:
        i, p = wanted[chroma]
        out.append((chroma, vertical_row(planes[chroma], int(i[r]), int(p[r]), settings.v_coef)))
    return out


def frame_samples(rows):
    """Pack a stage's rows into port samples with their flags."""
    lengths = np.array([len(row) for _, row in rows], dtype=np.int64)
    if not lengths.sum():
        return []
    words = np.concatenate([np.asarray(row, dtype=np.int64) for _, row in rows])
    chroma = np.array([c for c, _ in rows], dtype=np.int64)
    words |= np.repeat(chroma, lengths) * CHROMA
    ends = np.cumsum(lengths)[lengths > 0] - 1
    words[ends] |= EOL
    if lengths[0]:
        words[0] |= SOF
    if lengths[-1]:
        words[ends[-1]] |= EOF
    return words.tolist()


def normalize_line(samples, chroma, width):
    samples = np.asarray(samples, dtype=np.int64)
    if len(samples) >= width:
        return samples[:width].copy()
    if chroma:
        pad = np.tile(samples[-2:], (width - len(samples)) // 2)
    else:
        pad = np.repeat(samples[-1:], width - len(samples))
    return np.concatenate([samples, pad])


# Block

class ScalerModel:
    """Feed beats and resets in order; finished frames collect per rendition."""

    def __init__(self):
        self.config = Config()
        self.count = 0
        self.in_frame = False
        self.lines = []
        self.line = None
        self.line_chroma = 0
        self.frame_enable = [0] * RENDITIONS
        self.frame_stages = None
        self.output = [[] for _ in range(RENDITIONS)]
        self.frames_started = 0

    def copy(self):
        return copy.deepcopy(self)

    # parser

    def parse(self, word):
        config = self.config
        index = self.count
        self.count += 1
        if index == 0:
            config.enable = [0] * RENDITIONS
            config.complete = False
        if index < PACKET_WORDS:
            config.write(index, word)
            if index == PACKET_WORDS - 1:
                config.enable = list(config.staged_enable)
                config.complete = True
        else:
            config.enable = [0] * RENDITIONS
            config.complete = False

    # ingress

    def beat(self, beat):
        if self.in_frame and (beat.sof or beat.cfg):
            self.end_frame()
        if beat.cfg:
            self.parse(beat.data)
            return
        self.count = 0
        if not self.in_frame:
            if not (beat.sof and self.config.complete):
                return
            self.start_frame()
        if self.line is None:
            self.line = []
            self.line_chroma = beat.chroma
        self.line.extend((beat.data & 0x3FF, beat.data >> 10))
        if beat.eol or beat.eof:
            self.end_line()
        if beat.eof:
            self.end_frame()

    def frame(self, words):
        """Take the beat words of one whole frame at once.

        This gives the same result as beat() for each word, and is much faster
        for large frames. Words that do not form exactly one frame, started
        while idle with a complete packet, go through beat() one by one.
        """
        words = np.asarray(words, dtype=np.int64)
        sof = words >> 20 & 1
        eol = words >> 21 & 1
        eof = words >> 22 & 1
        whole = (len(words) > 0 and not self.in_frame and self.config.complete
                 and not (words >> 24 & 1).any() and sof[0] and not sof[1:].any()
                 and eof[-1] and not eof[:-1].any())
        if not whole:
            for word in words:
                self.beat(Beat.from_word(int(word)))
            return
        self.count = 0
        self.start_frame()
        width = adjusted_src_width(self.config)
        ends = np.flatnonzero(eol | eof) + 1
        starts = np.concatenate([[0], ends[:-1]])
        data = words & 0xFFFFF
        samples = np.stack([data & 0x3FF, data >> 10], axis=1).reshape(-1)
        for start, end in zip(starts, ends):
            chroma = int(words[start] >> 23 & 1)
            line = samples[2 * start:2 * end]
            self.lines.append((chroma, normalize_line(line, chroma, width)))
        self.end_frame()

    def start_frame(self):
        self.in_frame = True
        self.lines = []
        self.line = None
        self.frame_enable = list(self.config.enable)
        self.frame_stages = stage_settings(self.config)
        self.frames_started += 1

    def end_line(self):
        width = adjusted_src_width(self.config)
        self.lines.append((self.line_chroma, normalize_line(self.line, self.line_chroma, width)))
        self.line = None

    def end_frame(self):
        if self.line is not None:
            self.end_line()
        rows = self.lines
        for n, settings in enumerate(self.frame_stages):
            rows = scale_frame(rows, settings)
            if self.frame_enable[n]:
                self.output[n].append(frame_samples(rows))
        self.in_frame = False
        self.lines = []

    # resets

    def src_reset(self):
        if self.in_frame:
            self.end_frame()
        self.count = 0

    def core_reset(self):
        """Ends the model's frame so that its output can serve as a prefix."""
        if self.in_frame:
            self.end_frame()
        self.in_frame = False
        self.count = 0
        self.config.enable = [0] * RENDITIONS
        self.config.staged_enable = [0] * RENDITIONS
        self.config.complete = False

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        return self

    def take_output(self):
        out = self.output
        self.output = [[] for _ in range(RENDITIONS)]
        return out


# Packet building

def packet_words(src_width, renditions):
    """renditions: three dicts with the block fields and stored tables."""
    words = [src_width]
    for rend in renditions:
        block = [rend["enable"], rend["out_width"], rend["out_height"], rend["h_step"],
                 rend["v_step"], rend["h_phase_luma"], rend["h_phase_chroma"],
                 rend["v_phase_luma"], rend["v_phase_chroma"]]
        for table in (rend["h_table"], rend["v_table"]):
            flat = [c for row in table for c in row] if isinstance(table[0], (list, tuple, np.ndarray)) else list(table)
            for m in range(len(flat) // 2):
                block.append((int(flat[2 * m]) & 0x3FF) | (int(flat[2 * m + 1]) & 0x3FF) << 10)
        words.extend(block)
    assert len(words) == PACKET_WORDS
    return words


def unnamed_bits():
    """Mask of the bits that the block ignores, for each packet word."""
    masks = [0xFF000]
    for _ in range(RENDITIONS):
        masks += [0xFFFFE, 0xFF000, 0xFF000] + [0xC0000] * 6 + [0] * (4 * H_TAPS + 16)
    return masks


def packet_beats(words, flags_noise=None):
    beats = []
    for n, word in enumerate(words):
        noise = flags_noise[n] if flags_noise else 0
        beats.append(Beat(word, sof=noise & 1, eol=noise >> 1 & 1, eof=noise >> 2 & 1,
                          chroma=noise >> 3 & 1, cfg=1))
    return beats


def frame_beats(lines):
    """lines: list of (chroma, samples); samples of even length. Returns source beats."""
    beats = []
    for number, (chroma, samples) in enumerate(lines):
        count = len(samples) // 2
        for b in range(count):
            beats.append(Beat(int(samples[2 * b]) | int(samples[2 * b + 1]) << 10,
                              sof=int(number == 0 and b == 0), eol=int(b == count - 1),
                              eof=int(number == len(lines) - 1 and b == count - 1),
                              chroma=chroma))
    return beats


def frame_words(lines):
    """Beat words of frame_beats(lines), built with numpy."""
    words = []
    for number, (chroma, samples) in enumerate(lines):
        samples = np.asarray(samples, dtype=np.int64)
        count = len(samples) // 2
        if not count:
            continue
        line = (samples[0:2 * count:2] | samples[1:2 * count:2] << 10) & 0xFFFFF
        line |= chroma << 23
        if number == 0:
            line[0] |= 1 << 20
        line[-1] |= 1 << 21
        if number == len(lines) - 1:
            line[-1] |= 1 << 22
        words.append(line)
    return np.concatenate(words) if words else np.zeros(0, dtype=np.int64)
