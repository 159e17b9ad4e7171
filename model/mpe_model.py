"""Bit-exact reference model of Fluorite-MPE as seen at its ports."""

from collections import deque
import copy

import numpy

MASK48 = (1 << 48) - 1

SUM_MAX = (1 << 43) - 1
SUM_MIN = -(1 << 43)
COUNT_MAX = (1 << 20) - 1

# register map: address -> (name, width, writable)
REGISTERS = {
    0x00: ("CTRL", 3, True),
    0x01: ("BASELINE", 12, True),
    0x02: ("PULSE_HI", 13, True),
    0x03: ("PULSE_LO", 13, True),
    0x04: ("ORIGIN", 48, True),
    0x05: ("BIN_SHIFT", 5, True),
    0x06: ("SCALE_SHIFT", 5, True),
    0x07: ("LINE_HI", 15, True),
    0x08: ("LINE_LO", 15, True),
    0x10: ("STATUS", 7, True),
    0x11: ("VISIT_DROPS", 16, True),
    0x12: ("EVENT_DROPS", 16, True),
    0x13: ("OUT_OF_RANGE", 32, True),
    0x14: ("SAMPLE_SEQ", 32, False),
    0x15: ("FRAMING_ERRORS", 16, True),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

OVERSPEED = 1 << 0
VISIT_DROP = 1 << 1
BIN_SAT = 1 << 2
EVENT_DROP = 1 << 3
FRAMING = 1 << 4

OP_NOP, OP_WRITE, OP_READ, OP_SWAP, OP_TEMPLATE = 0, 1, 2, 3, 4

TYPE_RESPONSE, TYPE_FIT, TYPE_EVENT = 1, 2, 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, -32768, 32767)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


class ModelError(Exception):
    pass


# packet formats

def response_words(opcode, error, address, seq, data=0):
    word0 = (1 << 63) | (TYPE_RESPONSE << 60) | (opcode << 57) | (int(error) << 56)
    word0 |= (address & 0xFF) << 48 | (seq & 0xFFFFFFFF)
    return [word0, data & MASK48]


def event_words(number, first, last, peak):
    word0 = (1 << 63) | (TYPE_EVENT << 60) | ((number & 0xFFF) << 48) | (first & MASK48)
    word1 = ((peak & 0x1FFF) << 48) | (last & MASK48)
    return [word0, word1]


def header_word(opcode, address=0, count=0):
    return (1 << 31) | (opcode << 28) | ((count & 0xFF) << 8) | (address & 0xFF)


def command_words(opcode, address=0, data=0, taps=None, count=0):
    """Command packet as 32-bit words."""
    if opcode == OP_WRITE:
        return [header_word(opcode, address), data & 0xFFFFFF, (data >> 24) & 0xFFFFFF]
    if opcode == OP_TEMPLATE:
        words = len(taps) // 4
        return [header_word(opcode, address, words - 1)] + [tap & 0xFFFF for tap in taps]
    return [header_word(opcode, address, count)]


# fit

def fit_profile(sums, counts, template, scale_shift, line_hi, line_lo, number):
    """Fit result words of one finished bank."""
    scale_sat = False
    profile = []
    for total in sums:
        if scale_shift:
            value = (total + (1 << (scale_shift - 1))) >> scale_shift
        else:
            value = total
        if value != sat16(value):
            scale_sat = True
        profile.append(sat16(value))

    # lines
    lines = []
    overflow = False
    inside = False
    first = 0
    for n, p in enumerate(profile + [None]):
        if inside and (p is None or p < line_lo):
            lines.append((first, n - 1))
            inside = False
        elif not inside and p is not None and p >= line_hi:
            inside = True
            first = n
    if len(lines) > 16:
        overflow = True
        lines = lines[:16]
    line_words = []
    for first, last in lines:
        total = sum(profile[first:last + 1])
        moment = sum(n * profile[n] for n in range(first, last + 1))
        zero_sum = total == 0
        centroid = 0 if zero_sum else (moment << 16) // total
        line_words.append((int(zero_sum) << 62) | (first << 52) | (last << 42)
                          | (centroid & 0x3FFFFFF))

    # correlation
    p = numpy.array(profile, dtype=numpy.int64)
    t = numpy.array(template, dtype=numpy.int64)
    correlation = {}
    for lag in range(-32, 32):
        low, high = max(0, lag), min(1024, 1024 + lag)
        correlation[lag] = int(numpy.dot(p[low:high], t[low - lag:high - lag]))
    peak = max(range(-32, 32), key=lambda lag: (correlation[lag], -lag))
    edge = peak in (-32, 31)
    zero_den = False
    offset = 0
    if not edge:
        a, b, c = correlation[peak - 1], correlation[peak], correlation[peak + 1]
        denominator = a - 2 * b + c
        if denominator == 0:
            zero_den = True
        else:
            offset = trunc_div((a - c) << 15, denominator)

    hits = min(sum(counts), 0xFFFFFFFF)
    word0 = (1 << 63) | (TYPE_FIT << 60) | ((number & 0xFF) << 52) | (len(lines) << 43)
    word0 |= (int(edge) << 35) | (int(zero_den) << 34) | (int(overflow) << 33)
    word0 |= (int(scale_sat) << 32) | hits
    word1 = ((peak & 0x7F) << 48) | (correlation[peak] & MASK48)
    word2 = offset & 0x3FFFF
    details = {"profile": profile, "correlation": correlation, "peak": peak,
               "lines": lines, "offset": offset, "hits": hits}
    return [word0, word1, word2] + line_words, details


class Model:
    """State of one block between core resets; the template survives resets."""

    def __init__(self):
        self.template = [0] * 1024
        self.core_reset()

    # resets

    def core_reset(self):
        self.registers = {address: 0 for address in REGISTERS}
        self.status = 0
        self.seq = 0
        self.cycle = 0
        self.position = 0
        self.increment = 0
        self.position_known = True
        self.word_count = 0
        self.pulse = None
        self.run = None
        self.bank = 0
        self.sums = [[0] * 1024, [0] * 1024]
        self.counts = [[0] * 1024, [0] * 1024]
        self.fit_number = 0
        self.event_number = 0
        self.fit_running = False
        self.previous_bin = None
        self.previous_word = 0
        self.bin_write = False
        self.queue = deque()
        self.buffer = []
        self.read_stage = None
        self.add_stage = None
        self.pending_record = None
        self.parser = None
        self.packet_path_open = True
        self.events = []
        self.ambiguities = []

    def fabric_reset_begin(self):
        """Packet path closed: the parser loses its packet, events are dropped."""
        self.parser = None
        self.packet_path_open = False

    def fabric_reset_end(self):
        self.packet_path_open = True

    # configuration

    def reg(self, name):
        return self.registers[ADDRESS[name]]

    def read_register(self, address):
        if address == ADDRESS["STATUS"]:
            return self.status | (int(self.fit_running) << 5) | (self.bank << 6)
        if address == ADDRESS["SAMPLE_SEQ"]:
            return self.seq
        return self.registers[address]

    def write_register(self, address, data):
        name, width, _ = REGISTERS[address]
        value = data & ((1 << width) - 1)
        if name == "STATUS":
            self.status &= ~(value & 0x1F)
            return
        if name in ("VISIT_DROPS", "EVENT_DROPS", "OUT_OF_RANGE", "FRAMING_ERRORS"):
            self.registers[address] = 0
            return
        if name == "CTRL" and (self.registers[address] & 1) and not (value & 1):
            self.close_run()
        if name in ("ORIGIN", "BIN_SHIFT"):
            self.bin_write = True
        self.registers[address] = value

    def count(self, name, width, flag=0):
        address = ADDRESS[name]
        self.registers[address] = min(self.registers[address] + 1, (1 << width) - 1)
        self.status |= flag

    # commands, executed at the current sample sequence number

    def execute(self, opcode, address=0, data=0, taps=None):
        """Returns the response words, and the fit words for a swap."""
        seq = self.seq
        fit = None
        if opcode == OP_NOP:
            return response_words(opcode, False, address, seq), None
        if opcode in (OP_WRITE, OP_READ):
            listed = address in REGISTERS
            if opcode == OP_WRITE and listed and not REGISTERS[address][2]:
                self.ambiguities.append("write of a read-only register")
            if not listed:
                return response_words(opcode, True, address, seq), None
            if opcode == OP_WRITE:
                self.write_register(address, data)
                return response_words(opcode, False, address, seq), None
            return response_words(opcode, False, address, seq, self.read_register(address)), None
        if opcode == OP_SWAP:
            old = self.bank
            self.close_run()
            self.bank ^= 1
            fit = self.start_fit(old)
            return response_words(opcode, False, 0, seq), fit
        if opcode == OP_TEMPLATE:
            for index in range(len(taps) // 4):
                self.write_template_word(address + index, taps[4 * index:4 * index + 4])
            return response_words(opcode, False, address, seq), None
        return response_words(opcode, True, address, seq), None

    def write_template_word(self, word, taps):
        word &= 0xFF
        for i, tap in enumerate(taps):
            self.template[4 * word + i] = signed(tap, 16)

    def start_fit(self, bank):
        """The fit runs on the bank as it stands once its visits are written."""
        self.fit_running = True
        self.pending_fit = (bank, self.reg("SCALE_SHIFT"), self.reg("LINE_HI"),
                            self.reg("LINE_LO"), self.fit_number, list(self.template))
        self.fit_number = (self.fit_number + 1) & 0xFF
        return self.pending_fit

    def finish_fit(self, pending):
        bank, scale_shift, line_hi, line_lo, number, template = pending
        words, details = fit_profile(self.sums[bank], self.counts[bank], template,
                                     scale_shift, line_hi, line_lo, number)
        self.sums[bank] = [0] * 1024
        self.counts[bank] = [0] * 1024
        return words, details

    def fit_taken(self):
        self.fit_running = False

    # accumulation

    def close_run(self):
        if self.run is not None:
            if self.pending_record is not None:
                raise ModelError("two visit records in one cycle")
            self.pending_record = self.run
            self.run = None

    def visit_queue_step(self):
        """One cycle of the visit queue and write buffer."""
        def memory(record):
            return (record["bank"], record["bin"] & 3)

        read = None
        if self.queue and len(self.buffer) < 4:
            read = self.queue.popleft()
        written = self.add_stage
        touched = None
        write_memory = None
        if written is not None:
            key = (written["bank"], written["bin"])
            for entry in self.buffer:
                if entry == key:
                    touched = entry
                    break
            if touched is None:
                if read is not None and memory(read) == memory(written):
                    touched = key
                    self.buffer.append(key)
                else:
                    write_memory = memory(written)
        busy = set()
        if read is not None:
            busy.add(memory(read))
        if write_memory is not None:
            busy.add(write_memory)
        for index, entry in enumerate(self.buffer):
            if entry is touched:
                continue
            if (entry[0], entry[1] & 3) in busy:
                continue
            del self.buffer[index]
            break
        self.add_stage = self.read_stage
        self.read_stage = read

        record = self.pending_record
        self.pending_record = None
        if record is None:
            return
        if len(self.queue) >= 8:
            self.count("VISIT_DROPS", 16, VISIT_DROP)
            return
        self.queue.append(record)
        bank, b = record["bank"], record["bin"]
        total = self.sums[bank][b] + record["sum"]
        hits = self.counts[bank][b] + record["count"]
        if total != saturate(total, SUM_MIN, SUM_MAX) or hits > COUNT_MAX:
            self.status |= BIN_SAT
        self.sums[bank][b] = saturate(total, SUM_MIN, SUM_MAX)
        self.counts[bank][b] = min(hits, COUNT_MAX)

    def preload(self, bank, b, total, count):
        """A bin's word placed straight into its memory while accumulation is idle."""
        if not self.accumulation_idle():
            raise ModelError("preload while visits are in flight")
        if self.run is not None and (self.run["bank"], self.run["bin"]) == (bank, b):
            raise ModelError("preload under an open run")
        if total != saturate(total, SUM_MIN, SUM_MAX) or not 0 <= count <= COUNT_MAX:
            raise ModelError("preload beyond a bin's range")
        self.sums[bank][b] = total
        self.counts[bank][b] = count
        return ((total & ((1 << 44) - 1)) << 20) | count

    def accumulation_idle(self):
        return (not self.queue and not self.buffer and self.read_stage is None
                and self.add_stage is None and self.pending_record is None)

    # sample path

    def sample(self, data, position):
        s = data - self.reg("BASELINE")
        ctrl = self.reg("CTRL")

        # pulse detector, with the count of valid samples held after the first
        if self.pulse is None:
            if s >= signed(self.reg("PULSE_HI"), 13):
                self.pulse = [position, position, s, 0]
        elif s < signed(self.reg("PULSE_LO"), 13):
            first, last, peak, held = self.pulse
            spike = held == 0 and ctrl & 4
            if ctrl & 2 and not spike:
                self.emit_event(first, last, peak)
            self.pulse = None
        else:
            self.pulse[1] = position
            self.pulse[2] = max(self.pulse[2], s)
            self.pulse[3] += 1

        # bin
        difference = signed(position, 48) - signed(self.reg("ORIGIN"), 48)
        q = difference >> self.reg("BIN_SHIFT")
        if not 0 <= q <= 1023:
            self.count("OUT_OF_RANGE", 32)
            self.seq = (self.seq + 1) & 0xFFFFFFFF
            return

        # over-speed, across in-range samples
        reloaded = self.word_count != self.previous_word or self.bin_write
        if self.previous_bin is not None and abs(q - self.previous_bin) > 1 and not reloaded:
            self.status |= OVERSPEED
            if not ctrl & 1:
                self.ambiguities.append("over-speed with accumulation off")
        self.previous_bin = q
        self.previous_word = self.word_count
        self.bin_write = False

        # run merge
        if ctrl & 1:
            if self.run is not None and self.run["bin"] != q:
                self.close_run()
            if self.run is None:
                self.run = {"bank": self.bank, "bin": q, "sum": 0, "count": 0}
            self.run["sum"] += s
            self.run["count"] += 1
            if self.run["count"] == COUNT_MAX:
                self.close_run()
        self.seq = (self.seq + 1) & 0xFFFFFFFF

    def emit_event(self, first, last, peak):
        if self.event_number is None:
            raise ModelError("event number depends on an earlier landing")
        number = self.event_number
        self.event_number = (self.event_number + 1) & 0xFFF
        if not self.packet_path_open:
            self.count("EVENT_DROPS", 16, EVENT_DROP)
            return
        self.events.append(event_words(number, first, last, peak))

    def step(self, adc_valid, adc_data, ifm_valid, ifm_position, ifm_increment):
        """One core cycle as seen at the ports (ifm_ready is taken as high)."""
        if adc_valid:
            if not self.position_known:
                raise ModelError("sample after an idle gap with no new word")
            self.sample(adc_data, self.position)
        if ifm_valid:
            self.position = ifm_position & MASK48
            self.increment = signed(ifm_increment, 24)
            self.position_known = True
            self.word_count += 1
        else:
            self.position = (self.position + self.increment) & MASK48
        self.visit_queue_step()
        self.cycle += 1

    def idle(self):
        """An idle gap of unknown length: the visit queue drains."""
        for _ in range(64):
            self.visit_queue_step()
            if self.accumulation_idle():
                break
        if not self.accumulation_idle():
            raise ModelError("visit queue did not drain")
        if self.increment:
            self.position_known = False
        self.cycle += 1000

    def take_events(self):
        events, self.events = self.events, []
        return events


class Packetizer:
    """Command framing by the start bit, as the parser sees the words."""

    def __init__(self, model):
        self.model = model
        self.words = []

    def reset(self):
        self.words = []

    def length(self, header):
        opcode = (header >> 28) & 7
        if opcode == OP_WRITE:
            return 3
        if opcode == OP_TEMPLATE:
            return 1 + 4 * (((header >> 8) & 0xFF) + 1)
        return 1

    def word(self, value):
        """Returns a complete packet's words, else None."""
        model = self.model
        if value >> 31:
            if self.words:
                model.count("FRAMING_ERRORS", 16, FRAMING)
            self.words = [value]
        elif not self.words:
            model.count("FRAMING_ERRORS", 16, FRAMING)
            return None
        else:
            self.words.append(value)
            header = self.words[0]
            if (header >> 28) & 7 == OP_TEMPLATE:
                taps = len(self.words) - 1
                if taps % 4 == 0:
                    model.write_template_word((header & 0xFF) + taps // 4 - 1,
                                              [w & 0xFFFF for w in self.words[-4:]])
        if len(self.words) == self.length(self.words[0]):
            packet, self.words = self.words, []
            return packet
        return None


def execute_packet(model, packet):
    """Executes a complete packet; template words are already written."""
    header = packet[0]
    opcode = (header >> 28) & 7
    address = header & 0xFF
    if opcode == OP_WRITE:
        data = (packet[1] & 0xFFFFFF) | ((packet[2] & 0xFFFFFF) << 24)
        return model.execute(opcode, address, data)
    if opcode == OP_TEMPLATE:
        return response_words(opcode, False, address, model.seq), None
    return model.execute(opcode, address)


def clone(model):
    return copy.deepcopy(model)
