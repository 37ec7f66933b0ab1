"""Transaction-level reference model of the upstream segment reassembler."""

SEQ_MODULO = 8192
SLOTS = 16
# Must equal the CHANNELS default of the top, usr
CHANNELS = 12
CELLS = 512
MIN_SEGMENT_BYTES = 9
MAX_SEGMENT_BYTES = 2048
MAX_FRAME_BYTES = 2048
HEADER_BYTES = 8

COUNTERS = [
    ("SEGMENTS_IN", 0x100),
    ("CRC_DROP", 0x104),
    ("LENGTH_DROP", 0x108),
    ("NOCELL_DROP", 0x10C),
    ("LATE_DROP", 0x110),
    ("WINDOW_DROP", 0x114),
    ("CHANNEL_DROP", 0x118),
    ("GAP_SKIP", 0x11C),
    ("RESYNC", 0x120),
    ("FRAMES_OUT", 0x124),
    ("FRAME_DROP", 0x128),
    ("FRAME_ERROR", 0x12C),
    ("FRAME_ABORT", 0x130),
    ("IDLE_FLUSH", 0x134),
]
COUNTER_ADDRESS = dict(COUNTERS)

REGISTERS = {
    "ID": (0x0000, 0x5553_5201),
    "CONTROL": (0x0004, 0x0000_0001),
    "STATUS": (0x0008, None),
    "LOSS_TIMEOUT": (0x000C, 0x0000_0400),
    "TICK_PRESCALE": (0x0010, 0x0000_0075),
    "CT_WAIT": (0x0014, 0x0000_0040),
    "IDLE_TIMEOUT": (0x0018, 0x0000_1000),
}

# Keep modes of the testbench's segment driver
KEEP_NORMAL = 0
KEEP_MIDDLE_HOLE = 1
KEEP_LAST_SPLIT = 2
KEEP_EMPTY_LAST = 3
KEEP_HEADER_HOLE = 4


def crc16(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ 0x1021) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
    return value


def piece_byte(seed, index):
    mixed = (seed * 0x9E3779B1 + index * 0x85EBCA6B) & 0xFFFFFFFF
    mixed ^= mixed >> 15
    mixed = (mixed * 0x2C1B3C6D) & 0xFFFFFFFF
    mixed ^= mixed >> 12
    return mixed & 0xFF


def make_header(pfv, pointer, seq, sid_cluster=0, request=0, corrupt_hcs=False, reserved=0):
    first = [
        (0x80 if pfv else 0) | (0x40 if reserved else 0) | ((pointer >> 8) & 0x3F),
        pointer & 0xFF,
        (seq >> 5) & 0xFF,
        ((seq & 0x1F) << 3) | (sid_cluster & 7),
        (request >> 8) & 0xFF,
        request & 0xFF,
    ]
    hcs = crc16(first)
    if corrupt_hcs:
        hcs ^= 0x0100
    return bytes(first + [hcs >> 8, hcs & 0xFF])


def parse_header(header):
    return {
        "pfv": header[0] >> 7,
        "pointer": ((header[0] & 0x3F) << 8) | header[1],
        "seq": (header[2] << 5) | (header[3] >> 3),
        "hcs_ok": crc16(header[:6]) == ((header[6] << 8) | header[7]),
    }


class Piece:
    """A run of stream bytes: a MAC frame, or raw filler when header is None."""

    def __init__(self, seed, length, fc=None, parm=0, len_field=None):
        self.seed = seed
        self.length = length
        self.fc = fc
        self.parm = parm
        self.len_field = len_field
        self.index = None
        self.start = None

    @property
    def raw(self):
        return self.fc is None

    def byte(self, offset):
        if not self.raw and offset < 4:
            return (self.fc, self.parm, self.len_field >> 8, self.len_field & 0xFF)[offset]
        return piece_byte(self.seed, offset)


class Stream:
    """One flow's byte stream, laid out as consecutive pieces."""

    def __init__(self, flow):
        self.flow = flow
        self.pieces = []
        self.length = 0

    def add(self, piece):
        piece.start = self.length
        self.pieces.append(piece)
        self.length += piece.length
        return piece

    def locate(self, position):
        low, high = 0, len(self.pieces) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if self.pieces[middle].start <= position:
                low = middle
            else:
                high = middle - 1
        piece = self.pieces[low]
        assert piece.start <= position < piece.start + piece.length, (self.flow, position)
        return piece, position - piece.start

    def read(self, position, count):
        out = bytearray()
        piece, offset = self.locate(position)
        index = self.pieces.index(piece)
        while len(out) < count:
            out.append(piece.byte(offset))
            offset += 1
            if offset == piece.length and len(out) < count:
                index += 1
                piece = self.pieces[index]
                offset = 0
        return bytes(out)

    def frame_starts(self, position, count):
        """Offsets, relative to position, of frame headers starting in [position, position+count)."""
        starts = []
        for piece in self.pieces:
            if piece.raw:
                continue
            if position <= piece.start < position + count:
                starts.append(piece.start - position)
        return starts


class Segment:
    """One upstream segment as the testbench sends it."""

    def __init__(self, channel, flow, header, length, stream_position, keep_mode=KEEP_NORMAL):
        self.channel = channel
        self.flow = flow
        self.header = header
        self.length = length
        self.position = stream_position
        self.keep_mode = keep_mode
        self.not_before = 0
        self.command = None
        self.cut_through = False
        self.measure = False
        self.probe = False
        # payload bytes taken before the beat at which a granted segment is dropped, where the case gives it
        self.failing = None
        fields = parse_header(header)
        self.pfv = fields["pfv"]
        self.pointer = fields["pointer"]
        self.seq = fields["seq"]
        self.hcs_ok = fields["hcs_ok"]

    @property
    def payload(self):
        return max(self.length - HEADER_BYTES, 0)

    @property
    def beats(self):
        count = (self.length + 7) // 8
        if self.keep_mode == KEEP_EMPTY_LAST:
            count += 1
        return count

    def ingress_status(self, channels=CHANNELS):
        if self.channel >= channels:
            return "CHANNEL_DROP"
        if not self.hcs_ok:
            return "CRC_DROP"
        if self.length < MIN_SEGMENT_BYTES or self.length > MAX_SEGMENT_BYTES:
            return "LENGTH_DROP"
        if self.keep_mode != KEEP_NORMAL:
            return "LENGTH_DROP"
        if self.pfv and self.pointer >= self.payload:
            return "LENGTH_DROP"
        return "OK"


def segment_stream(stream, position, sizes, first_seq, channels, sid_cluster=0):
    """Cut a flow's stream into segments of the given total lengths, DOCSIS style."""
    segments = []
    seq = first_seq
    for number, size in enumerate(sizes):
        payload = size - HEADER_BYTES
        starts = stream.frame_starts(position, payload)
        pfv = 1 if starts else 0
        pointer = starts[0] if starts else 0
        header = make_header(pfv, pointer, seq, sid_cluster, (seq * 37) & 0xFFFF)
        channel = channels[number % len(channels)]
        segments.append(Segment(channel, stream.flow, header, size, position))
        position += payload
        seq = (seq + 1) % SEQ_MODULO
    return segments, position, seq


class Frame:
    """An output frame the model expects, as a span of its flow's stream."""

    def __init__(self, flow, position, length, ready, end, aborted=False):
        self.flow = flow
        self.position = position
        self.length = length
        self.ready = ready
        self.end = end
        self.aborted = aborted
        self.optional = False
        self.phase = 0
        self.measure = False


class ModelTimingError(Exception):
    pass


class Timer:
    def __init__(self, cause, low, high):
        self.cause = cause
        self.low = low
        self.high = high


class Config:
    def __init__(self):
        self.loss_ticks = 0x400
        self.prescale = 0x75
        self.idle_ticks = 0x1000
        self.cut_through = True
        # window update and scan latency after a segment's last beat, and after a timeout
        self.arm_delay = 200
        self.scan_margin = 2000
        # worst time between a release and the extractor consuming it
        self.extract_delay = 3000

    def ticks_to_cycles(self, ticks):
        return (ticks or 65536) * (self.prescale + 1)


class FlowState:
    def __init__(self):
        self.synced = False
        self.expected = 0
        self.held = {}
        self.timer = None
        self.drop_seen = False
        self.in_sync = False
        self.frame_start = None
        self.frame_bytes = 0
        self.frame_need = None
        self.header_bytes = b""
        self.cut_through_open = None


class Reassembler:
    """Windows, loss timers and frame extraction of every flow, at transaction level."""

    def __init__(self, streams, config, channels=CHANNELS):
        self.streams = streams
        self.config = config
        self.channels = channels
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.frames = []
        self.expiries = []
        self.flow_events = {}
        self.flows = {}
        self.time = 0
        self.phase = 0
        self.optional_from = None

    # state

    def flow(self, number):
        if number not in self.flows:
            self.flows[number] = FlowState()
        return self.flows[number]

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, 0xFFFF_FFFF)

    def clear_counter(self, name):
        self.counters[name] = 0

    def reset(self, clear_counters):
        self.flows = {}
        if clear_counters:
            self.counters = {name: 0 for name, _ in COUNTERS}

    # timers

    def timeout_cycles(self, cause):
        ticks = self.config.idle_ticks if cause == "idle" else self.config.loss_ticks
        return self.config.ticks_to_cycles(ticks)

    def band(self, timer):
        period = self.config.prescale + 1
        length = self.timeout_cycles(timer.cause)
        return timer.low + length - period, timer.high + length + self.config.scan_margin

    def arm_loss(self, state, cause, time):
        """A hold or a drop arms the loss timer, unless it already runs for one of them."""
        if state.timer is None or state.timer.cause == "idle":
            state.timer = Timer(cause, time, time + self.config.arm_delay)

    def moved(self, state, low, high):
        """E has moved on: rearm for held segments, or idle for an unfinished frame, or disarm."""
        state.drop_seen = False
        if state.held:
            state.timer = Timer("gap", low, high)
        elif state.in_sync and state.frame_bytes > 0:
            state.timer = Timer("idle", low, high + self.config.extract_delay)
        else:
            state.timer = None

    def expire_until(self, time, number=None):
        """Apply every timeout whose band ends before time; fail on one that straddles it."""
        numbers = [number] if number is not None else sorted(self.flows)
        for flow_number in numbers:
            state = self.flows.get(flow_number)
            while state is not None and state.timer is not None:
                low, high = self.band(state.timer)
                if high < time:
                    self.expire(flow_number, state, low, high)
                elif low <= time:
                    raise ModelTimingError(
                        "flow %d: event at %d inside the timeout band %d..%d" % (flow_number, time, low, high))
                else:
                    break

    def expire(self, number, state, low, high):
        self.expiries.append((number, low, high, state.timer.cause))
        if state.held:
            first = min(state.held, key=lambda seq: (seq - state.expected) % SEQ_MODULO)
            skipped = (first - state.expected) % SEQ_MODULO
            self.count("GAP_SKIP", skipped)
            state.expected = first
            self.release_run(number, state, gap=True, ready=None, time=high)
            self.moved(state, low, high)
            return
        partial = state.in_sync and state.frame_bytes > 0
        if state.timer.cause == "idle" and not partial:
            state.timer = None
            return
        if state.timer.cause == "idle":
            self.count("IDLE_FLUSH")
        self.flush(number, state)

    def flush(self, number, state):
        self.drop_partial(state, "FRAME_DROP")
        state.in_sync = False
        if state.drop_seen:
            state.synced = False
        state.drop_seen = False
        state.timer = None

    # window

    def segment_done(self, segment, time, status=None):
        self.time = time
        status = status or segment.ingress_status(self.channels)
        self.flow_events.setdefault(segment.flow, []).append(time)
        if status == "OK":
            self.count("SEGMENTS_IN")
        else:
            self.count(status)
        if status in ("CHANNEL_DROP", "CRC_DROP"):
            return
        number = segment.flow
        self.expire_until(time, number)
        state = self.flow(number)
        if segment.cut_through:
            # The window took a cut-through segment at its header, so at its end only a cell drop arms the timer,
            # and only while no later segment has moved E since
            if status == "NOCELL_DROP" and state.expected == (segment.seq + 1) % SEQ_MODULO:
                state.drop_seen = True
                self.arm_loss(state, "drop", time)
            return
        if status == "LENGTH_DROP":
            return
        elif status == "NOCELL_DROP":
            state.drop_seen = True
            self.arm_loss(state, "drop", time)
            return
        high = time + self.config.arm_delay
        if not state.synced:
            state.synced = True
            state.expected = segment.seq
            state.held = {}
            self.count("RESYNC")
            state.held[segment.seq] = segment
            self.release_run(number, state, gap=True, ready=segment, time=time)
            self.moved(state, time, high)
            return
        distance = (segment.seq - state.expected) % SEQ_MODULO
        if distance == 0:
            state.held[segment.seq] = segment
            self.release_run(number, state, gap=False, ready=segment, time=time)
            self.moved(state, time, high)
        elif distance < SLOTS:
            if segment.seq in state.held:
                self.count("LATE_DROP")
            else:
                state.held[segment.seq] = segment
                self.arm_loss(state, "gap", time)
        elif distance < SEQ_MODULO // 2:
            self.count("WINDOW_DROP")
            state.drop_seen = True
            self.arm_loss(state, "drop", time)
        else:
            self.count("LATE_DROP")
            state.drop_seen = True
            self.arm_loss(state, "drop", time)

    def grant(self, segment, time, status):
        """A cut-through grant at the header counts as the segment's release, so E moves on at once."""
        self.time = time
        number = segment.flow
        self.expire_until(time, number)
        state = self.flow(number)
        assert state.synced and segment.seq == state.expected and not state.held, \
            "flow %d: cut-through grant to segment %d out of order" % (number, segment.seq)
        if status == "OK":
            state.held[segment.seq] = segment
            self.release_run(number, state, gap=False, ready=segment, time=time)
            self.moved(state, time, time + self.config.arm_delay)
            return
        self.cut_through_failed(number, state, segment, time)

    def cut_through_failed(self, number, state, segment, time):
        """A cut-through segment dropped while it streams: its frame ends aborted and frame sync is lost.

        Where the case gives the failing beat, the segment's bytes in front of it are parsed first, so
        that frames ending there leave whole and the frame going at that beat is the one aborted. Else
        the frame going when the segment started is taken to be the one aborted."""
        state.expected = (state.expected + 1) % SEQ_MODULO
        if segment.failing is not None and state.in_sync:
            self.extract(number, state, segment, False, segment, limit=segment.failing)
        if state.in_sync and state.frame_bytes > 0:
            length = state.frame_need or MAX_FRAME_BYTES
            self.frames.append(self.make_frame(number, state.frame_start, length, segment, segment, aborted=True))
            self.count("FRAME_ABORT")
        state.in_sync = False
        self.reset_frame(state)
        self.moved(state, time, time + self.config.arm_delay)

    def release_run(self, number, state, gap, ready, time):
        while state.expected in state.held:
            segment = state.held.pop(state.expected)
            self.extract(number, state, segment, gap, ready)
            gap = False
            state.expected = (state.expected + 1) % SEQ_MODULO
        if gap:
            self.extract_gap(state)

    # extractor

    def reset_frame(self, state):
        state.frame_start = None
        state.frame_bytes = 0
        state.frame_need = None
        state.header_bytes = b""

    def drop_partial(self, state, counter):
        if state.in_sync and state.frame_bytes > 0:
            self.count(counter)
        self.reset_frame(state)

    def extract_gap(self, state):
        self.drop_partial(state, "FRAME_DROP")
        state.in_sync = False

    def make_frame(self, number, position, length, ready, end, aborted=False):
        frame = Frame(number, position, length, ready, end, aborted)
        frame.phase = self.phase
        frame.measure = bool(end is not None and end.measure)
        return frame

    def extract(self, number, state, segment, gap, ready, limit=None):
        stream = self.streams[number]
        if gap:
            self.extract_gap(state)
        data = stream.read(segment.position, segment.payload)
        index = 0
        if segment.pfv:
            if state.in_sync:
                if state.frame_bytes == 0:
                    next_start = 0
                elif state.frame_need is None and 4 - state.frame_bytes > segment.payload:
                    # the header in progress needs more bytes than the segment holds, so no pointer fits
                    next_start = None
                else:
                    if state.frame_need is None:
                        missing = 4 - state.frame_bytes
                        header = state.header_bytes + data[:missing]
                        # an oversized LEN here never equals the pointer, so it counts as a mismatch
                        need = 6 + ((header[2] << 8) | header[3])
                        next_start = need - state.frame_bytes
                    else:
                        next_start = state.frame_need - state.frame_bytes
                if next_start != segment.pointer:
                    self.count("FRAME_ERROR")
                    self.reset_frame(state)
                    index = segment.pointer
            else:
                state.in_sync = True
                self.reset_frame(state)
                index = segment.pointer
        elif not state.in_sync:
            return
        payload = segment.payload if limit is None else min(limit, segment.payload)
        while index < payload:
            if state.frame_bytes == 0:
                state.frame_start = segment.position + index
            if state.frame_need is None:
                take = min(4 - state.frame_bytes, payload - index)
                state.header_bytes += data[index:index + take]
                state.frame_bytes += take
                index += take
                if state.frame_bytes == 4:
                    header = state.header_bytes
                    state.frame_need = 6 + ((header[2] << 8) | header[3])
                    if state.frame_need > MAX_FRAME_BYTES:
                        self.count("FRAME_ERROR")
                        self.reset_frame(state)
                        state.in_sync = False
                        return
                continue
            take = min(state.frame_need - state.frame_bytes, payload - index)
            state.frame_bytes += take
            index += take
            if state.frame_bytes == state.frame_need:
                self.frames.append(self.make_frame(number, state.frame_start, state.frame_need, ready, segment))
                self.reset_frame(state)

    # phases

    def sync_point(self, time, horizon):
        """A drain of unknown length follows, so no timer may be due before the horizon."""
        self.expire_until(time)
        for number, state in self.flows.items():
            if state.timer is not None:
                low, _ = self.band(state.timer)
                if low < horizon:
                    raise ModelTimingError("flow %d has a timer armed across a drain" % number)

    def quiescent(self):
        """True when no flow holds a segment or an unfinished frame, so every cell is free."""
        for state in self.flows.values():
            if state.held or (state.in_sync and state.frame_bytes > 0):
                return False
        return True
