# ------------------------------------------------------------------------------
# duskwing_model.py : bit-exact reference model of Duskwing
# ------------------------------------------------------------------------------

import heapq
import math
from collections import Counter, deque

# ------------------------------------------------------------------------------
# Timing figures of the interface
# ------------------------------------------------------------------------------

RX2OUT              = 49
TX_TO_SLICE         = 14
RX_TO_SLICE         = 2
TX_SPACING          = 9
RX_SPACING          = 36
CORE_INIT_RX        = 72
CORE_INIT_TX        = 264
ENABLE_INIT_RX      = 71

ENABLE_INIT_TX      = 263
AXI_RESET_EDGES     = 4
RESET_MIN_CORE      = 8
RESET_MIN_AXI       = 8

# The interface fixes no latency from an AXI transfer to its effect in the core,
# nor from a cancelled sample to its monitor. Stimulus keeps every sample, frame
# and read clear of these many cycles around each such event, so that any
# latency up to them gives the same outputs.
AXI_EFFECT_MAX      = 24
MONITOR_LAG         = 12

# Core reset reaches the partitions through reset stations, so outputs are
# checked low only from this many cycles after rst_core_n falls.
CORE_RESET_REACH    = 7

# A MON_WINDOW write with cancelled samples in its reach may reach the monitor
# in any cycle of a span, counted on the samples' pin cycles. A run of the
# model takes one end of every span: all early, all late, or stops early and
# other windows late, which keeps each stop open for longest.
LANDING_RUNS        = ("early", "late", "long_stop")

# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

TAPS                = 32
DECIMATION          = 4
H_DECIMATOR         = (-1, -3, -6, -6, 10, 46, 91, 125, 125, 91, 46, 10, -6, -6, -3, -1)
QUARTER_SINE        = tuple(math.floor(32767 * math.sin(2 * math.pi * p / 1024) + 0.5)
                            for p in range(257))
MASK32              = 0xFFFFFFFF
MASK48              = (1 << 48) - 1
RANGE_EVENTS         = Counter()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits, name=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value < low or value > high:
        if name:
            RANGE_EVENTS[name] += 1
        return low if value < low else high
    return value


def unpack(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def farrow(a, b, c, d, fine):
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    k0 = 6 * b
    h2 = ((k3 * fine) >> 6) + k2
    h1 = ((h2 * fine) >> 6) + k1
    h0 = ((h1 * fine) >> 6) + k0
    return saturate((h0 * 10923 + 32768) >> 16, 16, "farrow")


def sine(index):
    quadrant = index >> 8
    position = index & 255
    if quadrant == 0:
        return QUARTER_SINE[position]
    if quadrant == 1:
        return QUARTER_SINE[256 - position]
    if quadrant == 2:
        return -QUARTER_SINE[position]
    return -QUARTER_SINE[256 - position]


def cosine(index):
    return sine((index + 256) & 1023)


def mix(sample, phase):
    index = (phase & MASK32) >> 22
    s = sine(index)
    c = cosine(index)
    r_i, r_q = sample
    v_i = (r_i * c + r_q * s) >> 15
    v_q = (r_q * c - r_i * s) >> 15
    if max(abs(v_i), abs(v_q)) > 32767:
        RANGE_EVENTS["mixer_headroom"] += 1
    return (v_i, v_q)


def reciprocal(power, epsilon):
    denominator = epsilon + power
    if denominator == 0:
        denominator = 1
    z = denominator.bit_length() - 1
    if z >= 15:
        mantissa = denominator >> (z - 15)
    else:
        mantissa = denominator << (15 - z)
    return (1 << 31) // mantissa, z


def step(error, mu, q, z):
    result = []
    for part in error:
        t = part * mu * q
        if z >= 7:
            result.append(saturate(t >> (z - 7), 24, "step"))
        else:
            result.append(saturate(t << (7 - z), 24, "step"))
    return tuple(result)

# ------------------------------------------------------------------------------
# Reference path
# ------------------------------------------------------------------------------

class ReferencePath:

    def __init__(self, coarse, fine):
        self.coarse = coarse
        self.fine = fine
        self.samples = []

    def accept(self, word):
        self.samples.append(unpack(word))
        m = len(self.samples) - 1
        if m < self.coarse:
            return None

        base = m - self.coarse
        nodes = [self.samples[base - i] if base - i >= 0 else (0, 0) for i in range(4)]
        y_i = farrow(nodes[0][0], nodes[1][0], nodes[2][0], nodes[3][0], self.fine)
        y_q = farrow(nodes[0][1], nodes[1][1], nodes[2][1], nodes[3][1], self.fine)
        return (y_i, y_q)

# ------------------------------------------------------------------------------
# Canceller slice
# ------------------------------------------------------------------------------

class CancellerSlice:

    def __init__(self, nco_step, mu, epsilon):
        self.nco_step = nco_step
        self.mu = mu
        self.epsilon = epsilon
        self.count = 0
        self.mixed = deque([(0, 0)] * len(H_DECIMATOR), maxlen=len(H_DECIMATOR))
        self.history = deque([(0, 0)] * TAPS, maxlen=TAPS)
        self.taps = [(0, 0)] * TAPS
        self.pending = deque()
        self.frame_index = 0
        self.last = {}

    def reference(self, sample):
        self.mixed.appendleft(mix(sample, self.count * self.nco_step))
        self.count += 1

    def decimate(self):
        acc_i = sum(h * v[0] for h, v in zip(H_DECIMATOR, self.mixed))
        acc_q = sum(h * v[1] for h, v in zip(H_DECIMATOR, self.mixed))
        return (acc_i >> 9, acc_q >> 9)

    def apply(self, g, window):
        g_i, g_q = g
        for k in range(TAPS):
            x_i, x_q = window[k]
            dw_i = (g_i * x_i + g_q * x_q) >> 8
            dw_q = (g_q * x_i - g_i * x_q) >> 8
            w_i, w_q = self.taps[k]
            self.taps[k] = (saturate(w_i + dw_i, 32, "taps"), saturate(w_q + dw_q, 32, "taps"))

    def frame(self, received, adapt):
        n = self.frame_index
        while self.pending and self.pending[0][0] <= n - 2:
            _, g, window = self.pending.popleft()
            self.apply(g, window)

        x = self.decimate()
        self.history.appendleft(x)

        acc_i = 0
        acc_q = 0
        power = 0
        for (w_i, w_q), (x_i, x_q) in zip(self.taps, self.history):
            wt_i = w_i >> 14
            wt_q = w_q >> 14
            acc_i += wt_i * x_i - wt_q * x_q
            acc_q += wt_i * x_q + wt_q * x_i
            power += x_i * x_i + x_q * x_q

        d_i, d_q = unpack(received)
        error = (saturate(d_i - (acc_i >> 16), 16, "error"),
                 saturate(d_q - (acc_q >> 16), 16, "error"))

        q, z = reciprocal(power, self.epsilon)
        g = step(error, self.mu, q, z)
        if adapt:
            self.pending.append((n, g, tuple(self.history)))

        self.last = {"x": x, "power": power, "q": q, "z": z, "g": g}
        self.frame_index += 1
        return pack(error)

# ------------------------------------------------------------------------------
# Residual power monitor
# ------------------------------------------------------------------------------

class PowerMonitor:

    def __init__(self):
        self.window = 0
        self.sum = 0
        self.count = 0
        self.result = 0
        self.windows = 0

    def set_window(self, window):
        self.window = window
        if window == 0:
            self.sum = 0
            self.count = 0

    def sample(self, word):
        if self.window == 0:
            return False
        e_i, e_q = unpack(word)
        self.sum += e_i * e_i + e_q * e_q
        self.count += 1
        if self.count < self.window:
            return False
        self.result = self.sum & MASK48
        self.windows = (self.windows + 1) & 0xFFFF
        self.sum = 0
        self.count = 0
        return True

# ------------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------------

ID_VALUE            = 0x44570001
OKAY                = 0
SLVERR              = 2

ADDRESS_ID          = 0x000
ADDRESS_CONTROL     = 0x004
ADDRESS_STATUS      = 0x008
ADDRESS_REF_DELAY   = 0x010


def address_nco_step(k):
    return 0x100 + 0x20 * k


def address_mu(k):
    return 0x104 + 0x20 * k


def address_epsilon(k):
    return 0x108 + 0x20 * k


def address_mon_window(k):
    return 0x200 + 0x10 * k


def address_mon_lo(k):
    return 0x204 + 0x10 * k


def address_mon_hi(k):
    return 0x208 + 0x10 * k


# name: (mode, reset value, writable bits, protecting CONTROL bit)
REGISTER_MAP = {ADDRESS_ID: ("ID", None, "RO", ID_VALUE, 0, None),
                ADDRESS_CONTROL: ("CONTROL", None, "RW", 0, 0x1FF, None),
                ADDRESS_STATUS: ("STATUS", None, "RO", 0, 0, None),
                ADDRESS_REF_DELAY: ("REF_DELAY", None, "RWP", 0, 0x3FFF, 0)}
for _k in range(4):
    REGISTER_MAP[address_nco_step(_k)] = ("NCO_STEP", _k, "RWP", 0, MASK32, 1 + _k)
    REGISTER_MAP[address_mu(_k)] = ("MU", _k, "RWP", 0, 0xFFFF, 1 + _k)
    REGISTER_MAP[address_epsilon(_k)] = ("EPSILON", _k, "RWP", 1, MASK32, 1 + _k)
    REGISTER_MAP[address_mon_window(_k)] = ("MON_WINDOW", _k, "RW", 0, 0xFFFF, None)
    REGISTER_MAP[address_mon_lo(_k)] = ("MON_POWER_LO", _k, "RO", 0, 0, None)
    REGISTER_MAP[address_mon_hi(_k)] = ("MON_POWER_HI", _k, "RO", 0, 0, None)

DYNAMIC_REGISTERS   = ("STATUS", "MON_POWER_LO", "MON_POWER_HI")


class RegisterFile:

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: entry[3] for address, entry in REGISTER_MAP.items()
                       if entry[2] != "RO" or entry[0] == "ID"}
        self.last_served = "write"

    @property
    def control(self):
        return self.values[ADDRESS_CONTROL]

    def read(self, address):
        address &= 0xFFC
        entry = REGISTER_MAP.get(address)
        self.last_served = "read"
        if entry is None:
            return SLVERR, 0, None
        if entry[0] in DYNAMIC_REGISTERS:
            return OKAY, None, (entry[0], entry[1])
        return OKAY, self.values[address], None

    def write(self, address, data, strobe):
        address &= 0xFFC
        entry = REGISTER_MAP.get(address)
        self.last_served = "write"
        if entry is None or entry[2] == "RO":
            return SLVERR
        protector = entry[5]
        if protector is not None and (self.control >> protector) & 1:
            return SLVERR

        byte_mask = 0
        for i in range(4):
            if (strobe >> i) & 1:
                byte_mask |= 0xFF << (8 * i)
        old = self.values[address]
        self.values[address] = ((old & ~byte_mask) | (data & byte_mask)) & entry[4]
        return OKAY

# ------------------------------------------------------------------------------
# Cycle-level system
# ------------------------------------------------------------------------------

class Operation:
    """One AXI4-Lite transfer issued by the bench at a clk_core cycle.

    A held transfer is issued during an AXI reset and kept valid through it,
    so it takes effect only after the release given as hold. One marked
    keep_ready is issued before a reset, and its master keeps the response
    readies high through it. A read marked either may return the register
    as it was before or after the one event that its sampling window covers.
    A MON_WINDOW write given landings reaches its monitor in a cycle from the
    first to the second, and cancelled samples may lie within that reach.
    """

    def __init__(self, cycle, kind, address, data=0, strobe=0xF, may_abort=False,
                 first_edge=False, check_read=True, hold=None, either=False,
                 prompt=False, keep_ready=False, landings=None):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.strobe = strobe
        self.may_abort = may_abort
        self.first_edge = first_edge or hold is not None
        self.check_read = check_read
        self.effect = cycle if hold is None else hold
        self.held = hold is not None or keep_ready
        self.either = either
        self.prompt = prompt
        self.landings = landings
        self.bresp = OKAY
        self.rresp = OKAY
        self.rdata = 0
        self.alternative = None
        self.paired = False
        self.slot = 0
        self.rmask = MASK32 if check_read else 0
        self.dynamic = None


class ScheduleError(Exception):
    pass


class Unit:
    """Running intervals and uncertain zones of the reference path or a slice."""

    def __init__(self, name):
        self.name = name
        self.events = []
        self.zones = []

    def zone(self, low, high, reason):
        self.zones.append((low, high, reason))

    def cancel_start(self, cycle):
        self.events = [event for event in self.events if event[1] != "start" or event[0] <= cycle]


class Duskwing:

    def __init__(self, landing="early"):
        self.landing = landing
        self.registers = RegisterFile()
        self.reference = Unit("reference")
        self.slices = [Unit("slice%d" % k) for k in range(4)]
        self.window_changes = [[] for _ in range(4)]
        self.monitor_events = [[] for _ in range(4)]
        self.monitor_zones = [[] for _ in range(4)]
        self.read_zones = []
        self.pinned = set()
        self.pending_enable = None

    # Register pass
    def register_pass(self, operations, resets):
        timeline = []
        for op in operations:
            timeline.append((op.effect, 1, "op", op))
        for domain, low, high in resets:
            timeline.append((low, 0, domain + "_assert", (low, high)))
            timeline.append((high, 0, domain + "_release", (low, high)))
        timeline.sort(key=lambda item: (item[0], item[1]))

        core_reset = False
        axi_reset = False
        for cycle, _, kind, payload in timeline:
            if kind == "core_assert":
                core_reset = True
                self.pending_enable = None
                for unit in [self.reference] + self.slices:
                    unit.cancel_start(cycle)
                    unit.events.append((cycle, "reset", None))
                    unit.zone(cycle - 2, cycle + CORE_RESET_REACH + 1, "core reset assertion")
                for k in range(4):
                    self.monitor_events[k].append((cycle, "clear", None))
                    self.monitor_zones[k].append((cycle - 2, cycle + CORE_RESET_REACH + 1,
                                                  "core reset assertion"))
            elif kind == "core_release":
                core_reset = False
                self.start_units(cycle, cycle, 0, late=self.pending_enable)
                self.pending_enable = None
            elif kind == "axi_assert":
                axi_reset = True
                previous = self.registers.control
                self.registers.reset()
                self.control_change(cycle, previous, 0, core_reset)
                for k in range(4):
                    self.window_changes[k].append((cycle + AXI_EFFECT_MAX, cycle + AXI_EFFECT_MAX, 0))
                    self.monitor_zones[k].append((cycle - 2, cycle + AXI_EFFECT_MAX + MONITOR_LAG,
                                                  "AXI reset"))
            elif kind == "axi_release":
                axi_reset = False
            elif axi_reset:
                if not payload.may_abort:
                    raise ScheduleError("transfer at %d during an AXI reset" % cycle)
                payload.rmask = 0
            else:
                self.register_operation(payload, core_reset)
        self.land_windows()

    def land_windows(self):
        """Monitor events of the MON_WINDOW changes, at the ends of their spans that this run takes.

        A change never lands before the one that the register file made before
        it, so that a stop, the AXI reset's return to 0 included, is never
        undone by an older window that lands after it.
        """
        for k in range(4):
            last = None
            for low, high, window in self.window_changes[k]:
                if self.landing == "early" or (self.landing == "long_stop" and window == 0):
                    time = low
                else:
                    time = high
                if last is not None and time < last:
                    time = last
                self.monitor_events[k].append((time, "window", window))
                last = time

    def register_operation(self, op, core_reset):
        previous = self.registers.control
        read_first = self.registers.last_served != "read"
        if op.kind == "read" or (op.kind == "both" and read_first):
            op.rresp, value, op.dynamic = self.registers.read(op.address)
            op.rdata = value if value is not None else 0
        if op.kind in ("write", "both"):
            op.bresp = self.registers.write(op.address, op.data, op.strobe)
            if op.bresp == OKAY:
                self.written(op, previous, core_reset)
        if op.kind == "both" and not read_first:
            op.rresp, value, op.dynamic = self.registers.read(op.address)
            op.rdata = value if value is not None else 0
        if not op.check_read:
            op.rmask = 0

    def written(self, op, previous, core_reset):
        address = op.address & 0xFFC
        name, index = REGISTER_MAP[address][0:2]
        if name == "CONTROL":
            self.control_change(op.effect, previous, self.registers.control, core_reset)
        elif name == "MON_WINDOW" and op.landings is not None:
            self.window_changes[index].append(tuple(op.landings) + (self.registers.values[address],))
        elif name == "MON_WINDOW":
            window = self.registers.values[address]
            self.window_changes[index].append((op.effect + AXI_EFFECT_MAX, op.effect + AXI_EFFECT_MAX, window))
            self.monitor_zones[index].append((op.effect - 2, op.effect + AXI_EFFECT_MAX + MONITOR_LAG,
                                              "MON_WINDOW write"))

    def configuration(self, unit):
        values = self.registers.values
        if unit == 0:
            delay = values[ADDRESS_REF_DELAY]
            return (delay & 0xFF, (delay >> 8) & 0x3F)
        k = unit - 1
        return (values[address_nco_step(k)], values[address_mu(k)], values[address_epsilon(k)])

    def start_units(self, cycle, zone_start, delay, mask=0x1F, late=None):
        """Start the enabled units; late is the last cycle an enable write may still land."""
        control = self.registers.control
        if control & 1 & mask:
            start = cycle + delay + CORE_INIT_TX
            end = start if late is None else max(start, late + ENABLE_INIT_TX)
            self.reference.events.append((start, "start", self.configuration(0)))
            self.reference.zone(zone_start, end, "reference initialization")
        for k in range(4):
            if (control >> (1 + k)) & 1 & (mask >> (1 + k)):
                start = cycle + delay + CORE_INIT_RX + RX_TO_SLICE
                end = start if late is None else max(start, late + ENABLE_INIT_RX + RX_TO_SLICE)
                self.slices[k].events.append((start, "start", self.configuration(1 + k)))
                self.slices[k].zone(zone_start, end, "slice initialization")

    def control_change(self, cycle, previous, current, core_reset):
        effect = cycle + AXI_EFFECT_MAX
        rising = current & ~previous
        falling = previous & ~current

        if falling & 1:
            self.reference.cancel_start(effect)
            self.reference.events.append((effect, "stop", None))
            self.reference.zone(cycle - TX_TO_SLICE, effect + 2, "reference disable")
        for k in range(4):
            if (falling >> (1 + k)) & 1:
                self.slices[k].cancel_start(effect)
                self.slices[k].events.append((effect, "stop", None))
                self.slices[k].zone(cycle, effect + 2, "slice disable")
            if ((previous ^ current) >> (5 + k)) & 1:
                self.slices[k].events.append((effect, "adapt", (current >> (5 + k)) & 1))
                self.slices[k].zone(cycle, effect + 2, "ADAPT change")

        # An enable written during a core reset may land after the release
        if core_reset and rising & 0x1F:
            self.pending_enable = effect
        if not core_reset and rising & 0x1F:
            self.start_units(cycle, cycle, AXI_EFFECT_MAX, rising & 0x1F)

    # Datapath pass
    def datapath_pass(self, transmit, receive):
        queue = []
        order = 0

        def push(time, priority, kind, payload):
            nonlocal order
            heapq.heappush(queue, (time, priority, order, kind, payload))
            order += 1

        for cycle, word in transmit:
            push(cycle, 3, "tx", word)
        for link, cycle, word in receive:
            push(cycle + RX_TO_SLICE, 4, "rx", (link, cycle, word))
        for time, kind, payload in self.reference.events:
            push(time, 0, "ref_" + kind, payload)
        for k in range(4):
            for time, kind, payload in self.slices[k].events:
                push(time, 0, "slice_" + kind, (k, payload))
            for time, kind, payload in self.monitor_events[k]:
                push(time, 1, "monitor_" + kind, (k, payload))

        reference = None
        reference_last = None
        slices = [None] * 4
        slice_last = [None] * 4
        epochs = [0] * 4
        adapt = [0] * 4
        monitors = [PowerMonitor() for _ in range(4)]
        self.outputs = [[] for _ in range(4)]
        self.monitor_history = [[(-1, 0, 0)] for _ in range(4)]
        self.monitor_clears = [set() for _ in range(4)]
        self.trace = {"tx": [], "tx_accepted": [], "ref": [[] for _ in range(4)], "rx": [[] for _ in range(4)],
                      "frames": [[] for _ in range(4)], "phases": [set() for _ in range(4)]}
        self.running = {"reference": [], "slices": [[] for _ in range(4)]}
        reference_since = None
        slice_since = [None] * 4

        while queue:
            time, _, _, kind, payload = heapq.heappop(queue)

            if kind == "ref_start":
                reference = ReferencePath(*payload)
                reference_last = None
                reference_since = time
            elif kind in ("ref_stop", "ref_reset"):
                if reference is not None:
                    self.running["reference"].append((reference_since, time))
                reference = None
            elif kind == "slice_start":
                k, config = payload
                slices[k] = CancellerSlice(*config)
                slice_last[k] = None
                epochs[k] += 1
                slice_since[k] = time
            elif kind in ("slice_stop", "slice_reset"):
                k = payload[0]
                if slices[k] is not None:
                    self.running["slices"][k].append((slice_since[k], time))
                slices[k] = None
                epochs[k] += 1
            elif kind == "slice_adapt":
                k, bit = payload
                adapt[k] = bit
            elif kind == "monitor_window":
                k, window = payload
                monitors[k].set_window(window)
            elif kind == "monitor_clear":
                k = payload[0]
                window = monitors[k].window
                monitors[k] = PowerMonitor()
                monitors[k].window = window
                self.monitor_history[k].append((time, 0, 0))
                self.monitor_clears[k].add(time)
            elif kind == "tx":
                self.trace["tx"].append(time)
                if reference is None:
                    continue
                if reference_last is not None and time - reference_last < TX_SPACING:
                    continue
                reference_last = time
                self.trace["tx_accepted"].append(time)
                sample = reference.accept(payload)
                if sample is not None:
                    push(time + TX_TO_SLICE, 2, "ref", sample)
            elif kind == "ref":
                for k in range(4):
                    self.trace["ref"][k].append(time)
                    if slices[k] is not None:
                        if payload != (0, 0):
                            phase = (slices[k].count * slices[k].nco_step) & MASK32
                            self.trace["phases"][k].add(phase >> 22)
                        slices[k].reference(payload)
            elif kind == "rx":
                link, cycle, word = payload
                self.trace["rx"][link].append(time)
                if slices[link] is None:
                    continue
                if slice_last[link] is not None and cycle - slice_last[link] < RX_SPACING:
                    continue
                slice_last[link] = cycle
                slice = slices[link]
                error = slice.frame(word, adapt[link])
                self.trace["frames"][link].append((cycle, epochs[link], dict(slice.last), adapt[link]))
                push(cycle + RX2OUT, 5, "out", (link, error, epochs[link]))
            elif kind == "out":
                link, error, epoch = payload
                if epoch != epochs[link] or slices[link] is None:
                    continue
                self.outputs[link].append((time, error))
                if monitors[link].sample(error):
                    self.monitor_history[link].append(
                        (time, monitors[link].result, monitors[link].windows))

        for k in range(4):
            if slices[k] is not None:
                self.running["slices"][k].append((slice_since[k], None))
        if reference is not None:
            self.running["reference"].append((reference_since, None))


    # Zone checks
    def check_zones(self):
        problems = []

        def inside(time, zones):
            for low, high, reason in zones:
                if low <= time <= high:
                    return reason
            return None

        for time in self.trace["tx"]:
            if ("tx", time) in self.pinned:
                continue
            reason = inside(time, self.reference.zones)
            if reason:
                problems.append("tx at %d in %s" % (time, reason))
        for k in range(4):
            zones = self.slices[k].zones
            for time in self.trace["ref"][k]:
                reason = inside(time, zones)
                if reason:
                    problems.append("reference into slice %d at %d in %s" % (k, time, reason))
            for time in self.trace["rx"][k]:
                if ("rx", k, time - RX_TO_SLICE) in self.pinned:
                    continue
                reason = inside(time, zones)
                if reason:
                    problems.append("rx%d at slice cycle %d in %s" % (k, time, reason))
            for time, _ in self.outputs[k]:
                reason = inside(time, zones) or inside(time, self.monitor_zones[k])
                if reason:
                    problems.append("cancel%d at %d in %s" % (k, time, reason))
        return problems

    # Reads of STATUS and the monitors
    def transitions(self):
        edges = []
        for unit in [self.reference] + self.slices:
            for low, high, reason in unit.zones:
                if reason != "ADAPT change":
                    edges.append((low - 4, high + 4))
        return edges

    def monitor_at(self, k, cycle):
        result, windows = 0, 0
        for time, value, count in self.monitor_history[k]:
            if time <= cycle:
                result, windows = value, count
        return result, windows

    def running_at(self, intervals, cycle):
        return any(start <= cycle and (stop is None or cycle < stop) for start, stop in intervals)

    def status_at(self, cycle):
        value = 1 if self.running_at(self.running["reference"], cycle) else 0
        for k in range(4):
            if self.running_at(self.running["slices"][k], cycle):
                value |= 2 << k
        return value

    def status_values(self, low, high, edges):
        """STATUS values in time order over a window widened by the changes it touches."""
        widened = True
        while widened:
            widened = False
            for edge_low, edge_high in edges:
                if edge_low <= high and low <= edge_high and (edge_low < low or edge_high > high):
                    low = min(low, edge_low)
                    high = max(high, edge_high)
                    widened = True
        values = []
        for cycle in range(low, high + 1):
            value = self.status_at(cycle)
            if value not in values:
                values.append(value)
        return values

    def monitor_events_near(self, k, low, high):
        """Window closes and core reset clears of monitor k that a read sampled in low..high may see."""
        near = []
        for time, _, _ in self.monitor_history[k][1:]:
            lag = CORE_RESET_REACH if time in self.monitor_clears[k] else MONITOR_LAG
            if time - 2 <= high and low <= time + lag:
                near.append(time)
        return near

    def resolve_reads(self, operations, resets):
        problems = []
        hold = [0] * 4
        hold_new = [None] * 4
        edges = self.transitions()
        axi_starts = sorted(low for domain, low, _ in resets if domain == "axi")
        for op in operations:
            # The holding registers are in the AXI domain: a core reset keeps them
            while axi_starts and axi_starts[0] <= op.effect:
                axi_starts.pop(0)
                hold = [0] * 4
                hold_new = [None] * 4
            if op.dynamic is None:
                continue

            name, k = op.dynamic
            sample_low = op.effect
            sample_high = op.effect + AXI_EFFECT_MAX
            if name == "STATUS" and op.either:
                values = self.status_values(sample_low, sample_high, edges)
                if len(values) > 2 and op.check_read:
                    problems.append("STATUS read at %d sees %d running changes" % (op.cycle, len(values)))
                op.rdata = values[0]
                if len(values) > 1:
                    op.alternative = values[1]
            elif name == "STATUS":
                for low, high in edges:
                    if op.check_read and low <= sample_high and sample_low <= high:
                        problems.append("STATUS read at %d near a running change %d..%d"
                                        % (op.cycle, low, high))
                        break
                op.rdata = self.status_at(sample_high)
            elif name == "MON_POWER_LO":
                near = self.monitor_events_near(k, sample_low, sample_high)
                if op.check_read and len(near) > (1 if op.either else 0):
                    problems.append("MON_POWER_LO%d read at %d near window changes at %s"
                                    % (k, op.cycle, near))
                if op.either and near:
                    old = self.monitor_at(k, near[0] - 1)
                    new = self.monitor_at(k, near[0])
                else:
                    old = new = self.monitor_at(k, sample_high)
                op.rdata = old[0] & MASK32
                hold[k] = ((old[1] << 16) | (old[0] >> 32)) & MASK32
                hold_new[k] = None
                if new != old:
                    op.alternative = new[0] & MASK32
                    hold_new[k] = ((new[1] << 16) | (new[0] >> 32)) & MASK32
                    op.slot = k
            else:
                op.rdata = hold[k]
                if hold_new[k] is not None:
                    op.alternative = hold_new[k]
                    op.paired = True
                    op.slot = k
            if not op.check_read:
                op.rmask = 0
        return problems

    def run(self, transmit, receive, operations, resets):
        operations = sorted(operations, key=lambda op: op.effect)
        self.register_pass(operations, resets)
        self.datapath_pass(sorted(transmit), sorted(receive, key=lambda item: (item[1], item[0])))
        problems = self.check_zones()
        problems += self.resolve_reads(operations, resets)
        if problems:
            raise ScheduleError("\n".join(problems[:20]))
        return self.outputs
