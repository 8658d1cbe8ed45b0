from dataclasses import dataclass, field

PLANES = 4
MAX_HITS = 3
BINS = 2048
TIMESTAMP_BITS = 10

COUNTER_NAMES = (
    "overflow0", "overflow1", "overflow2", "overflow3", "range_overflow",
    "aged0", "aged1", "aged2", "aged3", "range_aged",
    "stray", "extra", "incomplete", "events", "histories", "rejected", "reserved",
)


# FIXED-POINT HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def timestamp_difference(stamp, reference):
    return to_signed(stamp - reference, TIMESTAMP_BITS)


# WORDS AT THE PORTS

@dataclass
class Hit:
    timestamp: int
    x: int
    y: int
    aged: bool = False          # dropped by the age bound before the builder sees it
    arrival: int = 0            # core cycle at the pin
    owner: int = -1             # stimulus record that offered it

    def word(self):
        return (self.timestamp & 0x3FF) << 22 | (self.x & 0x7FF) << 11 | (self.y & 0x7FF)


@dataclass
class RangeWord:
    timestamp: int
    stage: int
    energy: int
    aged: bool = False
    arrival: int = 0

    def word(self):
        return (self.timestamp & 0x3FF) << 15 | (self.stage & 7) << 12 | (self.energy & 0xFFF)


@dataclass
class Config:
    window: int = 4
    timeout: int = 32
    cut: int = 0x1FFFFFF
    lever_front: int = 0x100
    lever_rear: int = 0x100

    def lever_word(self):
        return (self.lever_rear & 0xFFF) << 16 | (self.lever_front & 0xFFF)


# TRACK SCORER

@dataclass
class Pair:
    position_x: int
    position_y: int
    slope_x: int
    slope_y: int


def front_pair(plane0, plane1, lever):
    slope_x = plane1.x - plane0.x
    slope_y = plane1.y - plane0.y
    return Pair(
        saturate(plane1.x + ((slope_x * lever) >> 8), 14),
        saturate(plane1.y + ((slope_y * lever) >> 8), 14),
        slope_x,
        slope_y,
    )


def rear_pair(plane2, plane3, lever):
    slope_x = plane3.x - plane2.x
    slope_y = plane3.y - plane2.y
    return Pair(
        saturate(plane2.x - ((slope_x * lever) >> 8), 14),
        saturate(plane2.y - ((slope_y * lever) >> 8), 14),
        slope_x,
        slope_y,
    )


def chi_square(front, rear):
    residuals = (
        saturate(front.position_x - rear.position_x, 12),
        saturate(front.position_y - rear.position_y, 12),
        saturate(front.slope_x - rear.slope_x, 12),
        saturate(front.slope_y - rear.slope_y, 12),
    )
    return sum(r * r for r in residuals)


def projection_bin(front):
    return clamp(front.position_x, 0, 2047) >> 3


def angle_bin(front):
    return clamp((front.slope_x >> 4) + 4, 0, 7)


@dataclass
class Score:
    chi: int
    front_index: int
    rear_index: int
    projection: int
    angle: int
    accept: bool


def score_event(planes, config):
    fronts = [front_pair(a, b, config.lever_front) for a in planes[0] for b in planes[1]]
    rears = [rear_pair(a, b, config.lever_rear) for a in planes[2] for b in planes[3]]
    best = None

    # front index major, rear minor; strict compare keeps the first of a tie
    for f, front in enumerate(fronts):
        for r, rear in enumerate(rears):
            chi = chi_square(front, rear)
            if best is None or chi < best[0]:
                best = (chi, f, r)

    chi, f, r = best
    return Score(chi, f, r, projection_bin(fronts[f]), angle_bin(fronts[f]), chi <= config.cut)


def pairing_chis(planes, config):
    fronts = [front_pair(a, b, config.lever_front) for a in planes[0] for b in planes[1]]
    rears = [rear_pair(a, b, config.lever_rear) for a in planes[2] for b in planes[3]]
    return [chi_square(front, rear) for front in fronts for rear in rears]


# WEPL CONVERTER

def table_index(stage, energy):
    return (stage & 7) << 7 | (energy >> 5) & 0x7F


def wepl_lookup(table, stage, energy):
    word = table[table_index(stage, energy)]
    value = word >> 16
    slope = to_signed(word, 16)
    accumulator = (value << 4) + slope * (energy & 0x1F)

    assert -(1 << 21) <= accumulator + 128 < (1 << 21)       # 22 bits hold every 16-bit entry

    wepl = clamp((accumulator + 128) >> 8, 0, 4095)
    return wepl, (wepl * wepl) >> 16


# BANKS AND READOUT

def pack_bin(count, wepl_sum, square_sum):
    return count << 48 | wepl_sum << 20 | square_sum


def unpack_bin(word):
    return word >> 48, (word >> 20) & 0xFFFFFFF, word & 0xFFFFF


def accumulate(word, wepl, square):
    count, wepl_sum, square_sum = unpack_bin(word)
    return pack_bin(
        min(count + 1, 0xFFFF),
        min(wepl_sum + wepl, 0xFFFFFFF),
        min(square_sum + square, 0xFFFFF),
    )


def readout_index(angle, projection):
    return angle << 8 | projection


def bank_location(index):
    angle, projection = index >> 8, index & 0xFF
    half_bank = projection & 1
    return half_bank, angle << 7 | projection >> 1


class Sinogram:
    def __init__(self):
        self.halves = [[0] * BINS, [0] * BINS]
        self.active = 0

    def add(self, index, wepl, square, half=None):
        half = self.active if half is None else half
        self.halves[half][index] = accumulate(self.halves[half][index], wepl, square)

    def change(self):
        self.active ^= 1

    def drain(self, half):
        words = list(self.halves[half])
        self.halves[half] = [0] * BINS
        return words


# COINCIDENCE BUILDER

@dataclass
class Event:
    range_word: RangeWord
    planes: list
    extra_hits: list = field(default_factory=list)
    stray_hits: list = field(default_factory=list)

    @property
    def complete(self):
        return all(self.planes)


@dataclass
class History:
    event: Event
    score: Score = None
    wepl: int = 0
    square: int = 0

    @property
    def index(self):
        return readout_index(self.score.angle, self.score.projection)


@dataclass
class Counters:
    values: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})

    def bump(self, name, amount=1):
        self.values[name] = min(self.values[name] + amount, 0xFFFF)

    def as_list(self):
        return [self.values[name] for name in COUNTER_NAMES]


def build_events(plane_hits, ranges, window, counters, timeout=32, slack=16):
    """Group hits into events in FIFO order.

    Every word of an event must be queued before the event times out. A word that reaches the pins after the
    timeout of an event (plus pipeline slack) is not yet visible to it, however its timestamp compares.
    """
    heads = [0] * PLANES
    events = []

    for plane, hits in enumerate(plane_hits):
        counters.bump(f"aged{plane}", sum(hit.aged for hit in hits))
    counters.bump("range_aged", sum(word.aged for word in ranges))

    for word in ranges:
        if word.aged:
            continue
        event = Event(word, [[] for _ in range(PLANES)])
        for plane, hits in enumerate(plane_hits):
            while heads[plane] < len(hits):
                hit = hits[heads[plane]]
                if hit.aged:
                    heads[plane] += 1
                    continue
                if hit.arrival > word.arrival + timeout + slack:
                    break
                difference = timestamp_difference(hit.timestamp, word.timestamp)
                if difference < -window:
                    event.stray_hits.append(hit)
                elif difference <= window:
                    if len(event.planes[plane]) < MAX_HITS:
                        event.planes[plane].append(hit)
                    else:
                        event.extra_hits.append(hit)
                else:
                    break
                heads[plane] += 1
        counters.bump("stray", len(event.stray_hits))
        counters.bump("extra", len(event.extra_hits))
        counters.bump("events" if event.complete else "incomplete")
        events.append(event)

    return events


# WHOLE BLOCK

def process_events(events, table, config, sinogram, counters):
    histories = []
    for event in events:
        if not event.complete:
            histories.append(History(event))
            continue
        history = History(event, score_event(event.planes, config))
        history.wepl, history.square = wepl_lookup(table, event.range_word.stage, event.range_word.energy)
        if history.score.accept:
            sinogram.add(history.index, history.wepl, history.square)
            counters.bump("histories")
        else:
            counters.bump("rejected")
        histories.append(history)
    return histories
