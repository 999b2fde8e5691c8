# ============================================================================
# hist_model.py: bit-accurate reference model of Bangor-HIST
# ============================================================================

from collections import deque
from dataclasses import dataclass
from decimal import Decimal, ROUND_FLOOR, localcontext

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PARTITIONS      = 4
PIXELS          = 4
CHANNELS        = PARTITIONS * PIXELS
BINS            = 512
LONG_RANGE_BINS = 1024
COUNT_MAX       = 0xFFFF
RATE_MAX        = 0xFFFF
STATUS_MAX      = 0xFFFF
ATTEN_MAX       = 15
BG_WINDOW       = 64

LN2_Q18         = 181704
TABLE_STEPS     = 128

# ----------------------------------------------------------------------------
# Frame timing at the ports, in cycles after the closing frame strobe
# ----------------------------------------------------------------------------

# Only upper bounds are given for these figures. The model uses the bounds
# and records in HistTop.uncertain any stimulus whose outcome would depend on
# the exact cycle.
DRAIN_END       = 8
CORRECT_FILL    = 64
READOUT_FILL    = 90
REPORT_DELAY    = 9
UNCERTAIN_SPAN  = 96
CLEAR_GUARD     = 8

# Ring cycles per core cycle (8.695 ns against 50 ns)
RING_PER_CORE   = 8.695 / 50.0
COMMIT_SETTLE   = 16
PACKET_BYTES    = 4

# ----------------------------------------------------------------------------
# Phase codes
# ----------------------------------------------------------------------------

CLEAR, SYNC, ACCUM, DRAIN, CORRECT, READOUT = range(6)
PHASE_NAMES     = ("CLEAR", "SYNC", "ACCUM", "DRAIN", "CORRECT", "READOUT")

# ----------------------------------------------------------------------------
# Ring packet fields and commands
# ----------------------------------------------------------------------------

CMD_READ, CMD_WRITE, CMD_COMMIT, CMD_NOP = range(4)

BYTE0_DONE      = 0x20
BYTE0_IN_RESET  = 0x10
TOP_NODE        = 0

# ----------------------------------------------------------------------------
# Register maps
# ----------------------------------------------------------------------------

BG_HIGH         = 0x00
BG_LOW          = 0x01
RING_FLAGS      = 0x02
FLAG_CLEAR      = 0x03
FRAMES_OUT      = 0x08
EXP_COUNT       = 0x09
NODE_ID         = 0x0F
SPADS_BASE      = 0x20
SHOTS_BASE      = 0x30

BG_FIRST        = 0x00
BG_LAST         = 0x01
HITS_DISCARDED  = 0x08
HITS_SATURATED  = 0x09
STROBES_IGNORED = 0x0A
FRAMES_DONE     = 0x0B
FRAMES_SKIPPED  = 0x0C
PHASE           = 0x0D

FLAG_PENDING    = 0x1
FLAG_REFUSED    = 0x2
FLAG_CANCELLED  = 0x4
FLAG_CUT        = 0x8

# Releases and the sticky flags that FLAG_CLEAR clears in each
RELEASES        = ("1.0", "1.1")
STICKY_FLAGS    = {
    "1.0": FLAG_REFUSED | FLAG_CANCELLED,
    "1.1": FLAG_REFUSED | FLAG_CANCELLED | FLAG_CUT,
}

# A start byte before this many ring cycles after a ring reset is dropped
RING_RESET_DROP = 2

# NODE_ID reads the tag in its high byte and the node number in its low
# byte. The tag is 0x4C in release 2.1 and 0x48 in every earlier one.
NODE_ID_TAG     = 0x48
NODE_ID_TAGS    = (0x48, 0x4C)
NODE_ID_BASE    = NODE_ID_TAG << 8


def node_id(node, tag=NODE_ID_TAG):
    return (tag << 8) | node


# Staged registers: address -> (reset value, write mask)
TOP_STAGED      = {
    BG_HIGH: (0x2000, 0xFFFF),
    BG_LOW:  (0x0800, 0xFFFF),
    **{SPADS_BASE + code: (64 - 4 * code, 0x7F) for code in range(16)},
    **{SHOTS_BASE + code: (1000, 0xFFFF) for code in range(16)},
}

TOP_STATUS      = (FRAMES_OUT, EXP_COUNT)
PART_STATUS     = (HITS_DISCARDED, HITS_SATURATED, STROBES_IGNORED,
                   FRAMES_DONE, FRAMES_SKIPPED, PHASE)
WRAPPING        = {FRAMES_OUT, EXP_COUNT, FRAMES_DONE}


def reset_values(staged_map):
    return {address: value for address, (value, _) in staged_map.items()}


# ----------------------------------------------------------------------------
# Figures that follow the bin count
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Sizes:
    bins: int = BINS

    def __post_init__(self):
        if self.bins < BG_WINDOW or self.bins & (self.bins - 1):
            raise ValueError(f"{self.bins} bins: a power of two from "
                             f"{BG_WINDOW} up is needed")

    @property
    def bin_bits(self):
        return self.bins.bit_length() - 1

    @property
    def clear_cycles(self):
        return self.bins

    @property
    def frame_beats(self):
        return PIXELS * self.bins

    # The bound of one engine walking the four pixels in turn, which also
    # holds for two engines
    @property
    def correct_end(self):
        return PIXELS * self.bins + CORRECT_FILL

    # Readout starts behind the first pixel's walk and streams one beat a
    # cycle
    @property
    def readout_end(self):
        return (PIXELS + 1) * self.bins + READOUT_FILL

    # Least gap from a frame strobe to the next shot strobe, with 50 cycles
    # of margin behind readout
    @property
    def frame_gap(self):
        return self.readout_end + 50

    # The background window's reset is the last BG_WINDOW bins
    @property
    def part_staged(self):
        mask = self.bins - 1
        return {BG_FIRST: (self.bins - BG_WINDOW, mask),
                BG_LAST:  (self.bins - 1, mask)}


SIZES           = Sizes()
CLEAR_CYCLES    = SIZES.clear_cycles
CORRECT_END     = SIZES.correct_end
READOUT_END     = SIZES.readout_end
PART_STAGED     = SIZES.part_staged


# ----------------------------------------------------------------------------
# Correction arithmetic
# ----------------------------------------------------------------------------

def _log_table():
    # Decimal keeps the rounding exact, whatever the platform's libm does.
    with localcontext() as context:
        context.prec = 50
        scale = Decimal(1 << 18)
        half = Decimal("0.5")
        return tuple(
            int(((Decimal(TABLE_STEPS + k) / TABLE_STEPS).ln() * scale + half)
                .to_integral_value(rounding=ROUND_FLOOR))
            for k in range(TABLE_STEPS + 1))


LOG_TABLE       = _log_table()


def coates_steps(n, d, table=LOG_TABLE):
    """Every intermediate value of the rate arithmetic, as a dict."""
    if n == 0:
        return {"rule": "zero", "r": 0}
    if n >= d:
        return {"rule": "full", "r": RATE_MAX}

    q = (n << 16) // d
    x = 65536 - q
    s = 17 - x.bit_length()
    m = x << s
    i = (m >> 9) & 0x7F
    f = m & 0x1FF
    low, high = table[i], table[i + 1]
    log_value = low + (((high - low) * f) >> 9)
    y = s * LN2_Q18 - log_value
    r = min(RATE_MAX, (y + 4) >> 3)
    return {"rule": "log", "q": q, "x": x, "s": s, "m": m, "i": i, "f": f,
            "T_i": low, "T_i1": high, "L": log_value, "y": y, "r": r}


def coates_rate(n, d, table=LOG_TABLE):
    if n == 0:
        return 0
    if n >= d:
        return RATE_MAX
    return coates_steps(n, d, table)["r"]


def correct_pixel(counts, d0, bg_first, bg_last):
    """Walk one pixel's bins; return (rates, background sum)."""
    rates = []
    background = 0
    denominator = d0
    for bin_index, n in enumerate(counts):
        rate = coates_rate(n, denominator)
        rates.append(rate)
        if bg_first <= bin_index <= bg_last:
            background = min(RATE_MAX, background + rate)
        denominator = max(0, denominator - n)
    return rates, background


# ----------------------------------------------------------------------------
# Exposure law
# ----------------------------------------------------------------------------

def exposure_step(filtered, atten, report, bg_high, bg_low):
    """One report for one channel; return the new (F, A)."""
    filtered = filtered + ((report - filtered) >> 2)
    if filtered > bg_high and atten < ATTEN_MAX:
        atten += 1
    elif filtered < bg_low and atten > 0:
        atten -= 1
    return filtered, atten


@dataclass
class ExposureUpdate:
    channel: int
    shots: int
    spads: int
    atten: int
    cycle: int = -1


class ExposureCtrl:
    def __init__(self):
        self.reset()

    def reset(self):
        self.filtered = [0] * CHANNELS
        self.atten = [0] * CHANNELS

    def report(self, channel, rate, config):
        """Filter one report and return the update it sends."""
        self.filtered[channel], self.atten[channel] = exposure_step(
            self.filtered[channel], self.atten[channel], rate,
            config[BG_HIGH], config[BG_LOW])
        return self.update(channel, config)

    def update(self, channel, config):
        code = self.atten[channel]
        return ExposureUpdate(channel, config[SHOTS_BASE + code],
                              config[SPADS_BASE + code], code)


# ----------------------------------------------------------------------------
# Histogram lane and partition
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self, bins=BINS):
        self.bin_count = bins
        self.bins = [0] * bins

    def count(self, bin_index):
        """Add one hit; return True when the bin was already full."""
        if self.bins[bin_index] == COUNT_MAX:
            return True
        self.bins[bin_index] += 1
        return False

    def take(self):
        """Hand over the counts and clear the histogram."""
        counts, self.bins = self.bins, [0] * self.bin_count
        return counts


@dataclass
class FrameParams:
    shots: int = 0
    spads: int = 0


class Partition:
    def __init__(self, index, sizes=SIZES):
        self.index = index
        self.node = index + 1
        self.sizes = sizes
        self.staged_map = sizes.part_staged
        self.staged = reset_values(self.staged_map)
        self.core_reset()

    def core_reset(self):
        self.lanes = [Lane(self.sizes.bins) for _ in range(PIXELS)]
        self.pending = [FrameParams() for _ in range(PIXELS)]
        self.active = [FrameParams() for _ in range(PIXELS)]
        self.holding = reset_values(self.staged_map)
        self.committed = reset_values(self.staged_map)
        self.status = {address: 0 for address in PART_STATUS}

    def bump(self, address, amount=1):
        value = self.status[address] + amount
        if address in WRAPPING:
            value &= STATUS_MAX
        self.status[address] = min(STATUS_MAX, value)

    def switch_params(self):
        self.active = [FrameParams(p.shots, p.spads) for p in self.pending]

    def correct(self, params, shot_count):
        """Correct the four histograms; return (rates per pixel, reports)."""
        rates, reports = [], []
        for pixel, lane in enumerate(self.lanes):
            d0 = min(shot_count, params[pixel].shots) * params[pixel].spads
            pixel_rates, background = correct_pixel(
                lane.take(), d0, self.committed[BG_FIRST],
                self.committed[BG_LAST])
            rates.append(pixel_rates)
            reports.append(background)
        return rates, reports


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    pixel: int
    bin: int
    lanes: tuple
    sizes: Sizes = SIZES

    @property
    def tdata(self):
        return sum(rate << (16 * k) for k, rate in enumerate(self.lanes))

    @property
    def tuser(self):
        return (self.pixel << self.sizes.bin_bits) | self.bin

    @property
    def tlast(self):
        return self.pixel == PIXELS - 1 and self.bin == self.sizes.bins - 1


def frame_beats(rates):
    """Merge four partitions' rates[pixel][bin] into the frame's beats."""
    sizes = Sizes(len(rates[0][0]))
    return [Beat(pixel, bin_index,
                 tuple(rates[k][pixel][bin_index] for k in range(PARTITIONS)),
                 sizes)
            for pixel in range(PIXELS) for bin_index in range(sizes.bins)]


@dataclass
class CycleResult:
    cycle: int
    pix_ready: bool
    beat: Beat = None
    update: ExposureUpdate = None


@dataclass
class _Frame:
    close: int
    skip: bool = False
    first_shot: int = None
    last_strobe: int = None
    end: int = None


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class HistTop:
    def __init__(self, release="1.0", bins=BINS, node_id_tag=NODE_ID_TAG):
        if release not in RELEASES:
            raise ValueError(f"release {release!r} is not one of {RELEASES}")
        if node_id_tag not in NODE_ID_TAGS:
            raise ValueError(f"NODE_ID tag {node_id_tag!r} is not one of "
                             f"{[hex(tag) for tag in NODE_ID_TAGS]}")
        self.release = release
        self.node_id_tag = node_id_tag
        self.sticky = STICKY_FLAGS[release]
        self.sizes = Sizes(bins)
        self.staged = reset_values(TOP_STAGED)
        self.ring_flags = 0
        self.ring_time = 0.0
        self.now = 0
        self.beats = []
        self.updates = []
        self.uncertain = []
        self._commit = None
        self.parts = [Partition(k, self.sizes) for k in range(PARTITIONS)]
        self.core_reset()
        self.core_release()

    # Reset

    def core_reset(self):
        """Assert the core reset; it holds until core_release()."""
        self.in_reset = True
        for part in self.parts:
            part.core_reset()
        self.holding = reset_values(TOP_STAGED)
        self.committed = reset_values(TOP_STAGED)
        self.request = False
        self.ring_flags &= ~FLAG_PENDING
        self.status = {address: 0 for address in TOP_STATUS}
        self.exposure = ExposureCtrl()
        self.phase = CLEAR
        self.shot_count = 0
        self.frame = None
        self.stream = deque()
        self.update_queue = deque()
        self.events = []
        if self._commit is not None:
            self._commit["reset_seen"] = True

    def core_release(self):
        """Release the core reset; the next cycle() has pix_ready high."""
        if not self.in_reset:
            return
        self.in_reset = False
        self.start = self.now
        self.release_ring_time = self.ring_time
        for channel in range(CHANNELS):
            self.update_queue.append((self.start, channel, None))

    # Core cycle

    def cycle(self, hits=None, shot=False, frame=False, tready=True):
        """One core cycle at the ports; hits maps channel to bin."""
        t = self.now
        self.now += 1
        self.ring_time += RING_PER_CORE
        result = CycleResult(t, not self.in_reset)
        if self.in_reset:
            return result

        local = t - self.start
        update = self._next_update(t)
        frame_params = None
        if frame:
            frame_params = [[FrameParams(params.shots, params.spads)
                             for params in part.active] for part in self.parts]
            for part in self.parts:
                part.switch_params()
            if self.request:
                self._apply_commit()
        if update is not None:
            update.cycle = t
            self._send_update(update)
            result.update = update

        self._sequence(t, local, hits or {}, shot, frame, frame_params)
        result.beat = self._stream(t, tready)
        self._advance(t + 1)
        return result

    def _advance(self, t):
        """Phase changes and scheduled work that take effect in cycle t."""
        if self.phase == CLEAR and t - self.start >= self.sizes.clear_cycles:
            self.phase = SYNC
        if self.frame is not None and self.frame.end is not None \
                and t > self.frame.end:
            self._end_readout()
        self._run_events(t)

    def run(self, cycles, tready=True):
        """Empty cycles; return the beats that leave meanwhile."""
        out = []
        for _ in range(cycles):
            beat = self.cycle(tready=tready).beat
            if beat is not None:
                out.append(beat)
        return out

    def _sequence(self, t, local, hits, shot, frame, frame_params):
        strobes = int(shot) + int(frame)
        if strobes and abs(local - self.sizes.clear_cycles) <= CLEAR_GUARD:
            self.uncertain.append((t, "strobe at the end of CLEAR"))

        if self.phase == ACCUM:
            if shot:
                self.shot_count += 1
            for channel, bin_index in hits.items():
                part = self.parts[channel // PIXELS]
                pixel = channel % PIXELS
                if 1 <= self.shot_count <= part.active[pixel].shots:
                    if part.lanes[pixel].count(bin_index):
                        part.bump(HITS_SATURATED)
                else:
                    part.bump(HITS_DISCARDED)
            if frame:
                self._close_frame(t, frame_params)
            return

        for channel in hits:
            self.parts[channel // PIXELS].bump(HITS_DISCARDED)
        ignored = strobes
        if self.phase == SYNC and frame:
            ignored -= 1
            self.phase = ACCUM
            self.shot_count = 0
        if self.frame is not None and shot:
            self.frame.skip = True
            if self.frame.first_shot is None:
                self.frame.first_shot = t
        if self.frame is not None and frame:
            self.frame.last_strobe = t
        for part in self.parts:
            part.bump(STROBES_IGNORED, ignored)

    # Frame close, correction and reports

    def _close_frame(self, t, frame_params):
        rates, reports = [], []
        for part, params in zip(self.parts, frame_params):
            part_rates, part_reports = part.correct(params, self.shot_count)
            rates.append(part_rates)
            reports.append(part_reports)

        bins = self.sizes.bins
        correct_end = self.sizes.correct_end
        readout_end = self.sizes.readout_end
        self.phase = DRAIN
        self.frame = _Frame(close=t)
        for beat in frame_beats(rates):
            ready = (t + readout_end - (PIXELS - 1 - beat.pixel) * bins
                     - (bins - 1 - beat.bin))
            self.stream.append((ready, beat))

        for pixel in range(PIXELS):
            written = t + correct_end - (PIXELS - 1 - pixel) * bins
            for k in range(PARTITIONS):
                channel = k * PIXELS + pixel
                due = written + REPORT_DELAY
                self._schedule(due, self._queue_report, due, channel,
                               reports[k][pixel])
        self._schedule(t + DRAIN_END + 1, self._set_phase, CORRECT)
        self._schedule(t + correct_end + 1, self._set_phase, READOUT)
        for part in self.parts:
            self._schedule(t + correct_end, part.bump, FRAMES_DONE)

    def _end_readout(self):
        frame = self.frame
        self.frame = None
        self.shot_count = 0
        edge = frame.end - UNCERTAIN_SPAN
        if frame.first_shot is not None and frame.first_shot > edge:
            self.uncertain.append((frame.first_shot,
                                   "shot strobe near the end of readout"))
        if frame.last_strobe is not None and frame.last_strobe > edge:
            self.uncertain.append((frame.last_strobe,
                                   "frame strobe near the end of readout"))
        if frame.skip:
            self.phase = SYNC
            for part in self.parts:
                part.bump(FRAMES_SKIPPED)
        else:
            self.phase = ACCUM

    def _set_phase(self, phase):
        if self.frame is not None:
            self.phase = phase

    def _schedule(self, cycle, action, *args):
        self.events.append((cycle, action, args))

    def _run_events(self, t):
        due = [event for event in self.events if event[0] <= t]
        if due:
            self.events = [event for event in self.events if event[0] > t]
            for _, action, args in due:
                action(*args)

    def _queue_report(self, due, channel, rate):
        self.update_queue.append((due, channel, rate))

    # Exposure updates

    def _next_update(self, t):
        if not self.update_queue or self.update_queue[0][0] > t:
            return None
        _, channel, rate = self.update_queue.popleft()
        if rate is None:
            return self.exposure.update(channel, self.committed)
        return self.exposure.report(channel, rate, self.committed)

    def _send_update(self, update):
        part = self.parts[update.channel // PIXELS]
        part.pending[update.channel % PIXELS] = FrameParams(update.shots,
                                                            update.spads)
        self.status[EXP_COUNT] = (self.status[EXP_COUNT] + 1) & STATUS_MAX
        self.updates.append(update)

    # Stream

    def _stream(self, t, tready):
        if not tready or not self.stream or self.stream[0][0] > t:
            return None
        _, beat = self.stream.popleft()
        self.beats.append(beat)
        if beat.tlast:
            frames = self.status[FRAMES_OUT] + 1
            self.status[FRAMES_OUT] = frames & STATUS_MAX
            self.frame.end = t
        return beat

    # Configuration and ring

    def _apply_commit(self):
        self.committed = dict(self.holding)
        for part in self.parts:
            part.committed = dict(part.holding)
        self.request = False
        self.ring_flags &= ~FLAG_PENDING

    def ring_reset(self):
        """Ring reset: staged registers and sticky flags return to reset."""
        self.staged = reset_values(TOP_STAGED)
        for part in self.parts:
            part.staged = reset_values(part.staged_map)
        self.ring_flags &= FLAG_PENDING

    def ring_idle(self, cycles):
        self.ring_time += cycles

    def ring_packet(self, packet, hooks=None, taken=PACKET_BYTES, follow=0):
        """Pass one packet round the ring; return the bytes that leave.

        taken is the number of bytes before a gap or the next start byte
        cut the packet. Only those bytes travel. follow is the value at
        ring_in_data in the cycle after byte 0, which a packet cut after
        byte 0 is decoded with as its address. From release 1.1 a cut
        packet sets CUT as it reaches the return stage.

        hooks maps a stage (0 top, 1 to 4 partitions, 5 return) to a
        callable run just before that stage handles the packet.
        """
        hooks = hooks or {}
        packet = list(packet[:taken])
        if hooks.get(0):
            hooks[0]()
        self._top_node(packet, follow)
        for part in self.parts:
            if hooks.get(part.node):
                hooks[part.node]()
            self._part_node(part, packet, follow)
        if hooks.get(5):
            hooks[5]()
        self._top_return(packet)
        if self.sticky & FLAG_CUT and len(packet) < PACKET_BYTES:
            self.ring_flags |= FLAG_CUT
        self.ring_time += len(packet)
        return packet

    def ring_stream(self, cycles, after_ring_reset=False):
        """Pass ring_in cycles, each (valid, start, data), round the ring.

        Returns the ring_out cycle that each input cycle becomes 10 ring
        cycles later. A gap or a start byte cuts the open packet, and bytes
        outside a packet are dropped. A cycle that carries no packet byte
        leaves with valid low and its data unchanged.

        With after_ring_reset, a ring reset comes first and cycles[0] is
        sampled at edge R, the first with the reset released. A packet
        whose start byte comes before R + 2 is taken by no node.
        """
        if after_ring_reset:
            self.ring_reset()
        base = self.ring_time
        out = [(False, False, data) for _, _, data in cycles]
        padded = list(cycles) + [(False, False, 0)]
        first = None
        for t, (valid, start, data) in enumerate(padded):
            if first is not None and (not valid or start or t - first == PACKET_BYTES):
                taken = not after_ring_reset or first >= RING_RESET_DROP
                if taken:
                    self.ring_time = base + first
                    packet = [byte for _, _, byte in cycles[first:t]]
                    reply = self.ring_packet(packet, taken=len(packet), follow=data)
                    for index, byte in enumerate(reply):
                        out[first + index] = (True, index == 0, byte)
                first = None
            if valid and start and t < len(cycles):
                first = t
        self.ring_time = base + len(cycles)
        return out

    def _top_node(self, packet, follow):
        command = packet[0] >> 6
        if command == CMD_COMMIT:
            settled = self.ring_time - self.release_ring_time >= COMMIT_SETTLE
            accept = (not self.in_reset and settled
                      and not self.ring_flags & FLAG_PENDING)
            if accept:
                packet[0] |= BYTE0_DONE
                self._commit = {"reset_seen": False}
            else:
                packet[0] &= ~BYTE0_DONE
                self.ring_flags |= FLAG_REFUSED
                self._commit = None
            return
        if command in (CMD_READ, CMD_WRITE):
            self._access(packet, follow, TOP_NODE, self._top_read,
                         self._top_write, TOP_STATUS)

    def _part_node(self, part, packet, follow):
        command = packet[0] >> 6
        if command == CMD_COMMIT:
            if packet[0] & BYTE0_DONE:
                if self.in_reset:
                    packet[0] &= ~BYTE0_DONE
                else:
                    part.holding = dict(part.staged)
            return
        if command in (CMD_READ, CMD_WRITE):
            self._access(packet, follow, part.node,
                         lambda address: self._part_read(part, address),
                         lambda address, value: self._part_write(part, address,
                                                                 value),
                         PART_STATUS)

    def _top_return(self, packet):
        if packet[0] >> 6 != CMD_COMMIT or self._commit is None:
            return
        commit, self._commit = self._commit, None
        if packet[0] & BYTE0_DONE and not commit["reset_seen"]:
            self.holding = dict(self.staged)
            self.request = True
            self.ring_flags |= FLAG_PENDING
        else:
            packet[0] &= ~BYTE0_DONE
            self.ring_flags |= FLAG_CANCELLED

    def _access(self, packet, follow, node, read, write, status):
        if packet[0] & 0x7 != node or packet[0] & BYTE0_DONE:
            return
        address = packet[1] if len(packet) > 1 else follow
        packet[0] |= BYTE0_DONE
        if address in status and self.in_reset:
            packet[0] |= BYTE0_IN_RESET
        if packet[0] >> 6 == CMD_WRITE:
            if len(packet) == PACKET_BYTES:
                write(address, (packet[2] << 8) | packet[3])
            return
        if address in status and self.in_reset:
            value = 0
        else:
            value = read(address)
        packet[2:] = [value >> 8, value & 0xFF][:max(len(packet) - 2, 0)]

    def _top_read(self, address):
        if address in self.staged:
            return self.staged[address]
        if address == RING_FLAGS:
            return self.ring_flags
        if address == NODE_ID:
            return node_id(TOP_NODE, self.node_id_tag)
        return self.status.get(address, 0)

    def _top_write(self, address, value):
        if address in TOP_STAGED:
            self.staged[address] = value & TOP_STAGED[address][1]
        elif address == FLAG_CLEAR:
            self.ring_flags &= ~(value & self.sticky)

    def _part_read(self, part, address):
        if address in part.staged:
            return part.staged[address]
        if address == NODE_ID:
            return node_id(part.node, self.node_id_tag)
        if address == PHASE:
            return self.phase
        return part.status.get(address, 0)

    @staticmethod
    def _part_write(part, address, value):
        if address in part.staged_map:
            part.staged[address] = value & part.staged_map[address][1]


def packet(command, node=0, address=0, data=0):
    return [(command << 6) | node, address, data >> 8, data & 0xFF]
