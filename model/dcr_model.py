import bisect

import sine_table

# LIMITS
HOLDOFF = 8192
PERIOD_MIN = 16640
PERIOD_MAX = 1 << 20
TOLERANCE = 4
RATE_RESTARTS = 3                   # restarts in a row from a change of rate_sel_core
WINDOW = 8192
DECIMATION = 16
OUTPUTS = WINDOW // DECIMATION
LAGS = list(range(-8, 8))
LATENCY_LIMIT = 10000

# Losses closer than this to the last windowed sample of an average depend on the pipeline
# latency of the RTL, so a scenario that produces one is refused rather than modelled.
AMBIGUOUS_SAMPLES = 64

SINE = sine_table.table()
ATAN = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608,
        1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

CHANNELS = ("ref", "meas")
BANDS = (0, 1)
MACROS = [(band, channel, rail) for band in BANDS for channel in CHANNELS for rail in ("i", "q")]


class ScenarioError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# REGISTERS

ID_VALUE = 0x44435201
COEF_BASE = 0x20
ADDRESS_CONTROL = 0x01
ADDRESS_COMMIT = 0x02
AVG_LOG2_MAX = 8
PHASE_PERIOD_MIN = 0x00010000

FIELDS = {                          # name: (address, bits, default)
    "enable": (0x01, 1, 0),
    "nco_freq0": (0x04, 32, 0x10000000),
    "nco_freq1": (0x05, 32, 0x18000000),
    "window_offset": (0x06, 13, 4096),
    "avg_log2": (0x07, 4, 0),
    "thresh_ref": (0x08, 12, 1024),
    "thresh_meas": (0x09, 12, 1024),
    "phase_period0": (0x0A, 32, 0x00040000),
    "phase_period1": (0x0B, 32, 0x00030000),
    "dist_scale": (0x0C, 32, 0x00010000),
    "disp_coef": (0x0D, 32, 0x00010000),
    "refract_init": (0x0E, 32, 0x0011B1D9),
}
ADDRESSES = {address: name for name, (address, bits, default) in FIELDS.items()}


def default_config(filter_taps):
    config = {name: default for name, (address, bits, default) in FIELDS.items()}
    config["coef"] = [0] * filter_taps
    return config


def register_write(bank, address, data, filter_taps):
    """Apply one ring write to a register bank; returns False when the ring refuses it."""
    data &= 0xFFFFFFFF
    if COEF_BASE <= address < COEF_BASE + filter_taps:
        bank["coef"][address - COEF_BASE] = signed(data, 16)
        return True
    if address == ADDRESS_COMMIT:
        return True
    if address not in ADDRESSES:
        return False
    name = ADDRESSES[address]
    if name == "avg_log2" and data > AVG_LOG2_MAX:
        return False
    if name in ("phase_period0", "phase_period1") and data < PHASE_PERIOD_MIN:
        return False
    bits = FIELDS[name][1]
    bank[name] = data & ((1 << bits) - 1)
    return True


def ring_writes(config, filter_taps):
    """Writes that load a configuration, ending with enable and commit."""
    writes = []
    for name, (address, bits, default) in FIELDS.items():
        if name != "enable":
            writes.append((address, config[name]))
    for j, value in enumerate(config["coef"]):
        writes.append((COEF_BASE + j, value & 0xFFFF))
    writes.append((ADDRESS_CONTROL, config["enable"]))
    writes.append((ADDRESS_COMMIT, 0))
    return writes


# RING RESET
# Ring edges count from the execute edge of the frame under test (edge 0), which shifts in at
# edges -40 to -1. A ring reset is named by the first edge that samples ring_rst_n low. The frame,
# the bank and commit pending clear together, two edges later, and at every edge while the pin's
# synchroniser still shows it low. The core answers an offer within one ring period on either head,
# so ack follows offer by one edge.

RING_CLEAR_EDGES = 2                # edges from the first low sample to the clear


def ring_clear_edges(seen, low_edges, at_pin):
    """Edges at which a ring reset holds a register clear. at_pin stands for a register on the
    asynchronous reset, which clears when the pin falls, ahead of the first edge that sees it."""
    first = seen if at_pin else seen + RING_CLEAR_EDGES
    return range(first, seen + low_edges + RING_CLEAR_EDGES)


def frame_survives(seen, low_edges, at_pin):
    return not any(-40 <= n <= 0 for n in ring_clear_edges(seen, low_edges, at_pin))


def commit_under_ring_reset(seen, low_edges=2, busy_until=0, asynchronous=False, last_edge=16):
    """Outcome of a COMMIT and a ring reset first seen at edge `seen`, edge by edge. An earlier
    transfer holds ack_sync high before edge `busy_until`. asynchronous stands for a frame, bank
    and commit request that clear with the reset pin."""
    executes = frame_survives(seen, low_edges, asynchronous)
    clears = ring_clear_edges(seen, low_edges, asynchronous)
    pending, offer, ack, ack_first, ack_seen = False, False, False, False, False
    bank, copy = "written", "old"
    outcome = {"copy_edge": None, "clear_edge": None, "idle_edge": None}
    for n in range(-45, last_edge + 1):
        if asynchronous and n in clears:
            pending, bank = False, "defaults"
        busy = ack_seen or n < busy_until
        copy_start = pending and not offer and not busy
        clear = n in clears
        if copy_start:
            copy = bank
            outcome["copy_edge"] = n
        if clear and outcome["clear_edge"] is None:
            outcome["clear_edge"] = n
        pending = not clear and ((pending and not copy_start) or (n == 0 and executes))
        bank = "defaults" if clear else bank
        offer = copy_start or (offer and not busy)
        ack_seen, ack_first, ack = ack_first, ack, offer
        if n >= 0 and outcome["idle_edge"] is None and not (pending or offer or ack or ack_seen):
            outcome["idle_edge"] = n
    outcome["kept"] = copy == "written"
    return outcome


def write_under_ring_reset(seen, copy_edge, low_edges=2, frame_at_pin=False, in_setup=False,
                           last_edge=12):
    """Register written at edge 0 and a ring reset first seen at edge `seen`, with a commit that
    waits for a transfer in flight and can be copied from edge `copy_edge` on. in_setup puts the
    pin's fall inside the setup window of edge seen - 1. frame_at_pin stands for a frame on the
    asynchronous reset, which then changes under the write's decode if that edge executes it."""
    if frame_at_pin and in_setup:
        frame_clears = ring_clear_edges(seen - 1, low_edges + 1, True)
    else:
        frame_clears = ring_clear_edges(seen, low_edges, frame_at_pin)
    bank_clears = ring_clear_edges(seen, low_edges, False)
    whole = not any(-40 <= n <= 0 for n in frame_clears)
    torn = frame_at_pin and in_setup and seen - 1 == 0
    bank, copy, pending = "old", "earlier", True
    outcome = {"copy_edge": None, "clear_edge": None, "landed": False, "bank": {}}
    for n in range(-45, last_edge + 1):
        copy_start = pending and n >= copy_edge
        if copy_start:
            copy = bank
            outcome["copy_edge"] = n
            pending = False
        if n in bank_clears:
            pending = False
            bank = "defaults"
            if outcome["clear_edge"] is None:
                outcome["clear_edge"] = n
        elif n == 0 and torn:
            bank = "mixed"
        elif n == 0 and whole:
            bank = "new"
            outcome["landed"] = True
        outcome["bank"][n] = bank
    outcome["copy"] = copy
    return outcome


# STIMULUS

class Stream:
    """Periodic two-channel sample stream, with measurement bursts blanked in chosen periods."""

    def __init__(self, reference, measurement, blank_periods=()):
        assert len(reference) == len(measurement)
        self.period = len(reference)
        self.samples = {"ref": reference, "meas": measurement}
        self.blank = set(blank_periods)
        self.positions = {}

    def blanked(self, channel, cycle):
        return channel == "meas" and cycle in self.blank

    def sample(self, channel, n):
        cycle, offset = divmod(n, self.period)
        if self.blanked(channel, cycle):
            return 0
        return self.samples[channel][offset]

    def segment(self, channel, first, stop):
        samples = self.samples[channel]
        if first >= 0 and first // self.period == (stop - 1) // self.period \
                and not self.blanked(channel, first // self.period):
            offset = first % self.period
            return tuple(samples[offset:offset + stop - first])
        return tuple(self.sample(channel, n) for n in range(first, stop))

    def next_trigger(self, channel, start, threshold, limit):
        """First n in [start, limit) with |x[n]| >= threshold, else None."""
        key = (channel, threshold)
        if key not in self.positions:
            self.positions[key] = [offset for offset, x in enumerate(self.samples[channel])
                                   if abs(x) >= threshold]
        positions = self.positions[key]
        n = start
        while n < limit:
            cycle, offset = divmod(n, self.period)
            if self.blanked(channel, cycle):
                if threshold == 0:
                    return n
            else:
                i = bisect.bisect_left(positions, offset)
                if i < len(positions):
                    found = cycle * self.period + positions[i]
                    return found if found < limit else None
            n = (cycle + 1) * self.period
        return None


# FRAMER

class Framer:
    def __init__(self, stream, commits, rate_changes, filter_taps, rearm_delay=1):
        self.stream = stream
        self.commits = sorted(commits, key=lambda item: item[0])
        self.rate_changes = sorted(rate_changes)
        self.preroll = max(0, filter_taps - 16)
        self.rearm_delay = rearm_delay
        self.trace = []
        self.averages = []
        self.average = None
        self.working = None
        self.locked = False
        self.settled = 0
        self.restart(0)

    def shadow(self, n):
        # a commit at sample c is seen by working-set loads after c
        current = self.commits[0][1]
        for sample, config in self.commits:
            if sample < n:
                current = config
        return current

    def restart(self, armed):
        self.locked = False
        self.ref_armed = max(armed, self.settled)
        self.meas_armed = max(armed, self.settled)
        self.previous_event = None
        self.previous_period = None
        self.previous_good = None
        self.latest_meas = None

    def close_average(self, n):
        average = self.average
        if average is None:
            return
        scheduled = len(average["windows"]) == average["count"]
        if scheduled and average["last_sample"] < n - AMBIGUOUS_SAMPLES:
            average["status"] = "complete"
        elif scheduled and average["last_sample"] <= n + AMBIGUOUS_SAMPLES:
            raise ScenarioError(f"loss at {n} too close to the end of average "
                                f"{average['index']} ({average['last_sample']})")
        else:
            average["status"] = "abandoned"
        self.trace.append(("average", average["index"], average["status"], average["last_sample"]))
        self.average = None

    def change_rate(self, n, rearm_delay):
        # The framer restarts at n, n + 1 and n + 2, so no restart arms a detector before the last.
        self.settled = n + RATE_RESTARTS - 1 + rearm_delay

    def lose(self, n, reason):
        if self.locked:
            self.trace.append(("loss", n, reason))
        self.close_average(n)
        self.restart(n + self.rearm_delay)

    def finish(self, end):
        average = self.average
        if average is None:
            return
        if len(average["windows"]) == average["count"] and average["last_sample"] < end:
            average["status"] = "complete"
        else:
            average["status"] = "unfinished"
        self.trace.append(("average", average["index"], average["status"], average["last_sample"]))
        self.average = None

    def schedule(self, n, period, offset):
        average = self.average
        if average is not None and self.slot == average["count"]:
            self.slot = 0
            self.trace.append(("skip", n))
            return
        if self.slot == 0:
            if average is not None:
                self.close_average(n)
            self.working = self.shadow(n)
            if not self.working["enable"]:
                self.lose(n, "disabled")
                return
            self.average = average = {
                "index": len(self.averages),
                "config": self.working,
                "count": 1 << self.working["avg_log2"],
                "offset": ((offset + 8) >> 4) << 4,
                "windows": [],
                "start": n,
                "last_sample": None,
                "status": "open",
            }
            self.averages.append(average)
        ref_start = n + period - self.working["window_offset"]
        meas_start = ref_start + average["offset"]
        origin = min(ref_start, meas_start) - self.preroll
        average["windows"].append({"event": n, "period": period, "ref_start": ref_start,
                                   "meas_start": meas_start, "origin": origin})
        self.trace.append(("window", average["index"], self.slot, ref_start, meas_start, origin))
        self.slot += 1
        if self.slot == average["count"]:
            average["last_sample"] = max(ref_start, meas_start) + WINDOW - 1

    def reference_event(self, n):
        self.ref_armed = n + HOLDOFF
        if self.previous_event is None:
            self.previous_event = n
            self.latest_meas = None
            self.trace.append(("ref", n, None, None))
            return
        period = n - self.previous_event
        good = PERIOD_MIN <= period <= PERIOD_MAX and self.latest_meas is not None
        close = self.previous_period is not None and abs(period - self.previous_period) <= TOLERANCE
        offset = None
        if self.latest_meas is not None:
            offset = self.latest_meas - n
            if offset < -(period >> 1):
                offset += period
        self.trace.append(("ref", n, period, good))
        if self.locked:
            if not (good and close):
                self.lose(n, "period" if self.latest_meas is not None else "measurement")
                return
            self.schedule(n, period, offset)
        elif good and close and self.previous_good:
            self.locked = True
            self.slot = 0
            self.trace.append(("lock", n))
            self.schedule(n, period, offset)
        if self.previous_event is None:
            return
        self.previous_event = n
        self.previous_period = period
        self.previous_good = good
        self.latest_meas = None

    def measurement_event(self, n):
        self.meas_armed = n + HOLDOFF
        self.trace.append(("meas", n))
        if self.previous_event is not None:
            self.latest_meas = n

    def run(self, end):
        n = 0
        while n < end:
            config = self.working if self.locked else self.shadow(n)
            limit = end
            later_commits = [sample + 1 for sample, _ in self.commits if sample + 1 > n]
            if later_commits and not self.locked:
                limit = min(limit, min(later_commits))
            later_changes = [sample for sample in self.rate_changes if sample >= n]
            if later_changes:
                limit = min(limit, later_changes[0])
            timeout = None
            if self.locked:
                timeout = self.previous_event + self.previous_period + TOLERANCE + 1
                limit = min(limit, timeout + 1)

            if not self.locked and not config["enable"]:
                if limit in self.rate_changes:
                    self.change_rate(limit, 1)
                self.restart(limit)
                if limit in self.rate_changes:
                    limit += 1
                n = limit
                continue

            ref = self.stream.next_trigger("ref", max(n, self.ref_armed), config["thresh_ref"], limit)
            meas = self.stream.next_trigger("meas", max(n, self.meas_armed), config["thresh_meas"],
                                            limit)
            if ref is not None or meas is not None:
                t = min(x for x in (ref, meas) if x is not None)
                if meas == t:
                    self.measurement_event(t)
                if ref == t:
                    self.reference_event(t)
                n = t + 1
                continue

            if timeout is not None and limit == timeout + 1:
                self.lose(timeout, "timeout")
                n = timeout + 1
            elif limit in self.rate_changes and limit < end:
                self.trace.append(("rate", limit))
                self.change_rate(limit, self.rearm_delay)
                self.lose(limit, "rate")
                n = limit + 1
            else:
                n = limit
        self.finish(end)
        return self


# NCO AND MIXER

def nco_phase(n, origin, frequency):
    return ((n - origin) * frequency) & 0xFFFFFFFF


def sine_cosine(phase):
    quadrant = phase >> 30
    i = (phase >> 22) & 0xFF
    if quadrant == 0:
        return SINE[i], SINE[255 - i]
    if quadrant == 1:
        return SINE[255 - i], -SINE[i]
    if quadrant == 2:
        return -SINE[i], -SINE[255 - i]
    return -SINE[255 - i], SINE[i]


def mix(x, sine, cosine):
    in_phase = (x * cosine + 512) >> 10
    quadrature = (-(x * sine) + 512) >> 10
    return signed(in_phase, 18), signed(quadrature, 18)


# DECIMATOR

def decimate(rail, preroll, coefficients):
    """rail[preroll + t] holds sample s + t of the window; returns the 512 outputs."""
    outputs = []
    for m in range(OUTPUTS):
        last = preroll + DECIMATION * m + DECIMATION - 1
        total = 0
        for j, h in enumerate(coefficients):
            total += h * rail[last - j]
        total = signed(total, 40)
        outputs.append(signed((total + 8192) >> 14, 24))
    return outputs


_extract_cache = {}


def extract(stream, channel, start, origin, frequency, coefficients, preroll):
    """Mixer and decimator of one channel and band over one window: (I outputs, Q outputs)."""
    first = start - preroll
    samples = stream.segment(channel, first, start + WINDOW)
    key = (samples, first - origin, frequency, tuple(coefficients), preroll)
    if key in _extract_cache:
        return _extract_cache[key]
    rail_i = []
    rail_q = []
    for offset, x in enumerate(samples):
        sine, cosine = sine_cosine(nco_phase(first + offset, origin, frequency))
        in_phase, quadrature = mix(x, sine, cosine)
        rail_i.append(in_phase)
        rail_q.append(quadrature)
    result = (decimate(rail_i, preroll, coefficients), decimate(rail_q, preroll, coefficients))
    _extract_cache[key] = result
    return result


# AVERAGER

def accumulate(words, outputs, first):
    if first:
        return [signed(output, 32) for output in outputs]
    return [signed(word + output, 32) for word, output in zip(words, outputs)]


def average_words(stream, average, filter_taps):
    """Macro contents after the last window of an average, keyed by (band, channel, rail)."""
    config = average["config"]
    preroll = max(0, filter_taps - 16)
    coefficients = list(config["coef"]) + [0] * (filter_taps - len(config["coef"]))
    words = {}
    for j, window in enumerate(average["windows"]):
        for band in BANDS:
            frequency = config[f"nco_freq{band}"]
            for channel in CHANNELS:
                start = window[f"{channel}_start"]
                outputs = extract(stream, channel, start, window["origin"], frequency,
                                  coefficients, preroll)
                for rail, rail_outputs in zip(("i", "q"), outputs):
                    key = (band, channel, rail)
                    words[key] = accumulate(words.get(key), rail_outputs, j == 0)
    return words


# CORRELATOR

def operand(word, k):
    return signed(word >> (6 + k), 18)


def correlate(ref_i, ref_q, meas_i, meas_q, k):
    a = [(operand(i, k), operand(q, k)) for i, q in zip(ref_i, ref_q)]
    b = [(operand(i, k), operand(q, k)) for i, q in zip(meas_i, meas_q)]
    sums = []
    for lag in LAGS:
        real = 0
        imaginary = 0
        for n in range(OUTPUTS):
            b_real, b_imaginary = b[(n + lag) % OUTPUTS]
            a_real, a_imaginary = a[n]
            real += b_real * a_real + b_imaginary * a_imaginary
            imaginary += b_imaginary * a_real - b_real * a_imaginary
        sums.append((signed(real, 48), signed(imaginary, 48)))
    return sums


# CORDIC

def cordic(real, imaginary):
    """Vectoring CORDIC: (magnitude with gain, phase in 24-bit turns)."""
    x = signed(real, 52)
    y = signed(imaginary, 52)
    theta = 0
    if x < 0:
        x, y, theta = -x, -y, 1 << 23
    for i in range(24):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + ATAN[i]
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - ATAN[i]
        x = signed(x, 52)
        y = signed(y, 52)
    return x & ((1 << 52) - 1), theta & 0xFFFFFF


# PEAK AND INTERPOLATION

def peak(magnitudes):
    best = 0
    for index, magnitude in enumerate(magnitudes):
        if magnitude > magnitudes[best]:
            best = index
    return best


def interpolate(magnitudes, index):
    if index == 0 or index == len(magnitudes) - 1:
        return 0
    a = magnitudes[index - 1]
    b = magnitudes[index]
    c = magnitudes[index + 1]
    numerator = a - c
    denominator = 2 * (a - 2 * b + c)
    if denominator == 0:
        return 0
    quotient = abs(numerator) * 65536 // abs(denominator)
    return -quotient if numerator > 0 else quotient


def group_delay(offset, lag, fraction):
    return (offset // 16 + lag) * 65536 + fraction


# SOLVER

def solve(delays, phases, result_set):
    periods = (result_set["phase_period0"], result_set["phase_period1"])
    refined = []
    for delay, phase, period in zip(delays, phases, periods):
        cycles = divide(delay * 65536, period)
        order = (cycles - (phase >> 8) + 32768) >> 16
        refined.append(order * period + ((phase * period) >> 24))
    scale = result_set["dist_scale"]
    path = clamp((scale * refined[0]) >> 16, -(1 << 47), (1 << 47) - 1)
    difference = clamp((scale * (refined[1] - refined[0])) >> 16, -(1 << 31), (1 << 31) - 1)
    index = result_set["refract_init"]
    for _ in range(4):
        length = divide(path << 32, (1 << 32) + index)
        if length > 0:
            index = clamp(divide(result_set["disp_coef"] * difference * 65536, length),
                          0, (1 << 32) - 1)
        else:
            index = 0
    return {"refined": refined, "path": path, "difference": difference, "length": length,
            "index": index}


def result_word(length, index):
    length = clamp(length, -(1 << 39), (1 << 39) - 1) & ((1 << 40) - 1)
    return (length << 24) | min(index, (1 << 24) - 1)


def back_end(words, config, offset):
    k = config["avg_log2"]
    delays = []
    phases = []
    bands = []
    for band in BANDS:
        sums = correlate(words[(band, "ref", "i")], words[(band, "ref", "q")],
                         words[(band, "meas", "i")], words[(band, "meas", "q")], k)
        vectors = [cordic(real, imaginary) for real, imaginary in sums]
        magnitudes = [magnitude for magnitude, _ in vectors]
        index = peak(magnitudes)
        fraction = interpolate(magnitudes, index)
        delays.append(group_delay(offset, LAGS[index], fraction))
        phases.append(vectors[index][1])
        bands.append({"sums": sums, "magnitudes": magnitudes, "lag": LAGS[index],
                      "fraction": fraction})
    solution = solve(delays, phases, config)
    return {"word": result_word(solution["length"], solution["index"]), "delays": delays,
            "phases": phases, "bands": bands, **solution}


# RESULT PORT

def result_port(posts, ready_low, end):
    """Posts are (edge, word) from the solver; res_ready is low for edges in any
    [start, stop) of ready_low and high elsewhere. Returns transfers (edge, word) and
    the number of dropped results."""

    def ready(edge):
        return not any(start <= edge < stop for start, stop in ready_low)

    def first_ready(edge):
        while edge < end and not ready(edge):
            edge = min(stop for start, stop in ready_low if start <= edge < stop)
        return edge

    transfers = []
    dropped = 0
    held = None
    for edge, word in sorted(posts):
        if held is not None:
            accept = first_ready(held[0] + 1)
            if accept < edge:
                transfers.append((accept, held[1]))
                held = None
            elif accept == edge:
                transfers.append((accept, held[1]))
                held = (edge, word)
                continue
        if held is None:
            held = (edge, word)
        else:
            dropped += 1
    if held is not None:
        accept = first_ready(held[0] + 1)
        if accept < end:
            transfers.append((accept, held[1]))
    return transfers, dropped


# TOP

def simulate(stream, commits, filter_taps, end, rate_changes=(), rearm_delay=1):
    """Run the chain over samples 0..end-1. commits: (sample, config), the first at -1."""
    framer = Framer(stream, commits, rate_changes, filter_taps, rearm_delay).run(end)
    results = []
    for average in framer.averages:
        if average["status"] != "complete":
            continue
        words = average_words(stream, average, filter_taps)
        result = back_end(words, average["config"], average["offset"])
        result.update(average=average["index"], last_sample=average["last_sample"],
                      offset=average["offset"], config=average["config"], words=words)
        results.append(result)
    return framer, results
