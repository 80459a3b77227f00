# Spur search engine host protocol

import math
import random
import socket
import struct
import time

MAGIC = 0x53534131
ENGINE_PORT = 50000

OPEN = 0x0001
READ = 0x0002
WRITE = 0x0003
READ_SPECTRUM = 0x0004
OPCODE_NAMES = {OPEN: "OPEN", READ: "READ", WRITE: "WRITE", READ_SPECTRUM: "READ_SPECTRUM"}

SUCCESS = 0
BUS_ERROR = 1
BAD_REQUEST = 2
STATUS_NAMES = {SUCCESS: "success", BUS_ERROR: "bus error", BAD_REQUEST: "bad request"}

MAX_COUNT = 256
HEADER = struct.Struct(">IIIHHI")

# global registers
ID = 0x000000
VERSION = 0x000001
STATUS = 0x000002
EPOCH = 0x000003
OVERRUNS = 0x000005
ETH_STATUS = 0x000006
MAC_HIGH = 0x000008
MAC_LOW = 0x000009
IP_ADDRESS = 0x00000A
PHY_STATUS = 0x00000B
PHY_ID = 0x00000C
MDIO_COMMAND = 0x00000D
MDIO_RESULT = 0x00000E

# channels, averaging unit and SRAM test
CHANNEL_BASE = 0x000100
AVERAGING_BASE = 0x000200
SRAM_TEST = 0x000300
SPECTRUM_BASE = 0x100000
MAX_HOLD_BASE = 0x108000

# receiver
RECEIVER_BASE = 0x004000
RECEIVER_STATUS = RECEIVER_BASE + 0x000
RECEIVER_CAPTURE = RECEIVER_BASE + 0x010
RECEIVER_CONTROL = RECEIVER_BASE + 0x011
CAPTURE_DATA = RECEIVER_BASE + 0x400
RECEIVER_CLOCK = RECEIVER_BASE + 0x800
RESYNC = RECEIVER_BASE + 0x803

# scheduler, candidate list and spur list
SCHEDULER_BASE = 0x000800
SEARCH_CONTROL = 0x000800
SPUR_COUNT = 0x000801
SPUR_CLEAR = 0x000802
REPEATS = 0x000803
THRESHOLD = 0x000804
WINDOW = 0x000805
GUARD = 0x000806
SEARCH_LOW = 0x000807
SEARCH_HIGH = 0x000808
OVERLAP = 0x000809
SEARCH_AVERAGES = 0x00080A
CANDIDATE_COUNT = 0x00080B
CANDIDATE_INDEX = 0x00080C
PROGRESS = 0x000810
ABANDONED = 0x000811
CANDIDATE_LIST = 0x001000
SPUR_LIST = 0x002000

INPUT_RATE = 50e6
BINS = 4096

REGISTER_NAMES = {
    "ID": ID, "VERSION": VERSION, "STATUS": STATUS, "EPOCH": EPOCH, "OVERRUNS": OVERRUNS,
    "ETH_STATUS": ETH_STATUS, "MAC_HIGH": MAC_HIGH, "MAC_LOW": MAC_LOW, "IP_ADDRESS": IP_ADDRESS,
    "PHY_STATUS": PHY_STATUS, "PHY_ID": PHY_ID, "MDIO_COMMAND": MDIO_COMMAND, "MDIO_RESULT": MDIO_RESULT,
    "SRAM_TEST": SRAM_TEST, "SEARCH_CONTROL": SEARCH_CONTROL, "SPUR_COUNT": SPUR_COUNT,
    "SPUR_CLEAR": SPUR_CLEAR, "REPEATS": REPEATS, "THRESHOLD": THRESHOLD, "WINDOW": WINDOW,
    "GUARD": GUARD, "SEARCH_LOW": SEARCH_LOW, "SEARCH_HIGH": SEARCH_HIGH, "OVERLAP": OVERLAP,
    "AVERAGES": SEARCH_AVERAGES, "CANDIDATE_COUNT": CANDIDATE_COUNT, "PROGRESS": PROGRESS,
    "ABANDONED": ABANDONED, "RECEIVER_STATUS": RECEIVER_STATUS, "CAPTURE": RECEIVER_CAPTURE,
    "RECEIVER_CLOCK": RECEIVER_CLOCK,
}


class ProtocolError(Exception):
    pass


class NoReply(ProtocolError):
    pass


class RequestFailed(ProtocolError):
    def __init__(self, opcode, address, status, data):
        self.opcode = opcode
        self.address = address
        self.status = status
        self.data = data
        text = STATUS_NAMES.get(status, "status %d" % status)
        super().__init__("%s at 0x%06x ended with %s" % (OPCODE_NAMES.get(opcode, hex(opcode)), address, text))


class Reply:
    def __init__(self, session, sequence, opcode, count, address, status, data):
        self.session = session
        self.sequence = sequence
        self.opcode = opcode
        self.count = count
        self.address = address
        self.status = status
        self.data = data

    def words(self):
        usable = len(self.data) // 4 * 4
        return list(struct.unpack(">%dI" % (usable // 4), self.data[:usable]))

    def bins(self):
        return [int.from_bytes(self.data[k:k + 5], "big") for k in range(0, len(self.data) - 4, 5)]


def parse_reply(datagram):
    if len(datagram) < HEADER.size + 4:
        return None
    magic, session, sequence, opcode, count, address = HEADER.unpack_from(datagram)
    if magic != MAGIC:
        return None
    status = struct.unpack_from(">I", datagram, HEADER.size)[0]
    return Reply(session, sequence, opcode, count, address, status, datagram[HEADER.size + 4:])


# one session, one request outstanding at a time
class Engine:
    def __init__(self, host, port=ENGINE_PORT, timeout=0.5, retries=3, log=None):
        self.address = (socket.gethostbyname(host), port)
        self.timeout = timeout
        self.retries = retries
        self.log = log or (lambda text: None)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", 0))
        self.session = None
        self.nonce = None
        self.sequence = 0
        self.retried = 0
        self.ignored = 0

    def close(self):
        self.socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    def _exchange(self, opcode, address, count, words, session, sequence, accept):
        packet = HEADER.pack(MAGIC, session, sequence, opcode, count, address)
        packet += b"".join(struct.pack(">I", word & 0xFFFFFFFF) for word in words)
        name = OPCODE_NAMES.get(opcode, "opcode 0x%04x" % opcode)
        for attempt in range(self.retries + 1):
            if attempt:
                self.retried += 1
                self.log("no reply to request %d (%s at 0x%06x) within %.2f s, sending it again (retry %d of %d)"
                         % (sequence, name, address, self.timeout, attempt, self.retries))
            self.socket.sendto(packet, self.address)
            deadline = time.monotonic() + self.timeout
            while True:
                left = deadline - time.monotonic()
                if left <= 0:
                    break
                self.socket.settimeout(left)
                try:
                    datagram, source = self.socket.recvfrom(4096)
                except socket.timeout:
                    break
                if source != self.address:
                    continue
                reply = parse_reply(datagram)
                if reply is None:
                    self.log("ignored a datagram that is no reply (%d bytes)" % len(datagram))
                    continue
                if reply.sequence != sequence or reply.opcode != opcode | 0x8000 or reply.address != address \
                        or not accept(reply):
                    self.ignored += 1
                    self.log("ignored a reply to request %d (%s), which is not the request outstanding (%d)"
                             % (reply.sequence, OPCODE_NAMES.get(reply.opcode & 0x7FFF, "?"), sequence))
                    continue
                return reply
        raise NoReply("no reply to request %d (%s at 0x%06x) after %d tries" % (sequence, name, address,
                                                                                 self.retries + 1))

    def open(self, nonce=None):
        # a new random nonce for every OPEN, so that a restarted host never repeats one
        self.nonce = random.SystemRandom().getrandbits(32) if nonce is None else nonce
        self.sequence = random.SystemRandom().getrandbits(32)
        reply = self._exchange(OPEN, 0, 1, [self.nonce], 0, self.sequence,
                               lambda r: r.status == SUCCESS and r.words()[:1] == [self.nonce])
        self.session = reply.session
        self.log("session 0x%08x opened with nonce 0x%08x at request %d" % (self.session, self.nonce, self.sequence))
        return self.session

    def request(self, opcode, address, count, words=()):
        if self.session is None:
            self.open()
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return self._exchange(opcode, address, count, words, self.session, self.sequence,
                              lambda r: r.session == self.session)

    def read_status(self, address, count=1):
        words = []
        status = SUCCESS
        while count > 0 and status == SUCCESS:
            part = min(count, MAX_COUNT)
            reply = self.request(READ, address, part)
            status = reply.status
            words += reply.words()[:part]
            address += part
            count -= part
        return status, words

    def read(self, address, count=1):
        status, words = self.read_status(address, count)
        if status != SUCCESS:
            raise RequestFailed(READ, address, status, words)
        return words

    def read_one(self, address):
        return self.read(address, 1)[0]

    def write_status(self, address, words):
        words = list(words)
        for start in range(0, len(words), MAX_COUNT):
            part = words[start:start + MAX_COUNT]
            reply = self.request(WRITE, address + start, len(part), part)
            if reply.status != SUCCESS:
                return reply.status
        return SUCCESS

    def write(self, address, words):
        if isinstance(words, int):
            words = [words]
        status = self.write_status(address, words)
        if status != SUCCESS:
            raise RequestFailed(WRITE, address, status, [])

    def read_spectrum(self, address, count):
        bins = []
        while count > 0:
            part = min(count, MAX_COUNT)
            reply = self.request(READ_SPECTRUM, address, part)
            if reply.status != SUCCESS:
                raise RequestFailed(READ_SPECTRUM, address, reply.status, bins + reply.bins())
            bins += reply.bins()[:part]
            address += part
            count -= part
        return bins


# formats

def float_value(word):
    return (word & 0x3FFFFFFF) * 2.0 ** ((word >> 30) & 0x3F)


def offset_word(frequency):
    return int(frequency * 2 ** 32 / INPUT_RATE + 0.5) & 0xFFFFFFFF


def offset_frequency(word):
    return word * INPUT_RATE / 2 ** 32


def output_rate(decimation):
    return INPUT_RATE / (64 << decimation)


def bin_frequency(offset, decimation, bin_number):
    return offset_frequency(offset) + (bin_number - BINS // 2) * output_rate(decimation) / BINS


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def line_list(mask, name, width):
    return ", ".join("%s[%d]" % (name, k) for k in range(width) if mask >> k & 1)


# status words in plain words

def describe_status(value):
    names = ["PLLs locked", "receiver locked", "input clock good", "sample domain out of reset", "search running",
             "FFT busy"]
    return ", ".join(("" if value >> k & 1 else "not ") + name for k, name in enumerate(names))


def describe_eth(value):
    names = ["link up", "PHY interrupt", "receive clock running", "PHY setup done", "PHY answered",
             "receive FIFO open", "transmit FIFO open", "session open"]
    flags = ", ".join(("" if value >> k & 1 else "not ") + name for k, name in enumerate(names))
    return "%s, %d frames kept, %d bad FCS, %d requests dropped (each modulo 256)" % (
        flags, bits(value, 15, 8), bits(value, 23, 16), bits(value, 31, 24))


PHY_SCAN_STATES = ["PHY in reset or waiting", "scanning", "setting up", "done"]


def describe_phy(status, identifier):
    state = bits(status, 9, 8)
    text = "scan state %d (%s)" % (state, PHY_SCAN_STATES[state])
    if status >> 12 & 1:
        return text + ", no PHY answered the scan"
    if state == 3:
        text += ", PHY at address %d, identifier 0x%08x" % (bits(status, 4, 0), identifier)
    return text


TRAINING_STEPS = ["load", "frame search", "slip search", "eye scan", "centring", "tracking", "step 6", "step 7"]


def describe_receiver(status):
    text = "%s, training step %d (%s)" % ("locked" if status & 1 else "not locked", bits(status, 3, 1),
                                          TRAINING_STEPS[bits(status, 3, 1)])
    if status >> 4 & 1:
        text += ", eye scan done"
    if status >> 8 & 1:
        text += ", capture busy"
    if status >> 9 & 1:
        text += ", capture done"
    return text


def describe_clock(clock):
    parts = []
    if clock & 1:
        parts.append("clock lost")
    if clock >> 1 & 1:
        parts.append("clock good")
    if clock >> 2 & 1:
        parts.append("no toggle")
    parts.append("%d good windows in a row" % bits(clock, 6, 4))
    parts.append("last window count %d (250 nominal)" % bits(clock, 27, 16))
    return ", ".join(parts)


# SRAM test

SRAM_STATES = ["idle", "running", "passed", "failed"]
SRAM_STEPS = {0: "none", 1: "data lines and byte writes", 2: "address lines", 3: "march"}


class SramResult:
    def __init__(self, registers):
        self.registers = registers
        test = registers[0]
        self.state = bits(test, 1, 0)
        self.quick = bool(test >> 2 & 1)
        self.step = bits(test, 6, 4)
        self.fail_address = bits(registers[1], 19, 0)
        self.fail_step = bits(registers[1], 26, 24)
        self.expected = registers[2] | bits(registers[3], 3, 0) << 32
        self.read = registers[4] | bits(registers[5], 3, 0) << 32
        self.data_mask = registers[6] | bits(registers[7], 3, 0) << 32
        self.address_mask = bits(registers[8], 20, 0)
        self.fail_count = registers[9]
        self.progress = bits(registers[10], 19, 0)
        self.discarded = registers[11]

    def lanes(self):
        return [lane for lane in range(4) if self.data_mask >> (9 * lane) & 0x1FF]

    def whole_lanes(self):
        return [lane for lane in range(4) if self.data_mask >> (9 * lane) & 0x1FF == 0x1FF]

    def address_lines(self):
        lines = {k - 1 for k in range(1, 21) if self.address_mask >> k & 1}
        # location 0 holding the word of location k names line k - 1
        word = self.read & 0xFFF
        if self.fail_step == 2 and self.fail_address == 0 and (word >> 6) == (~word & 0x3F):
            location = word & 0x3F
            if 1 <= location <= 20:
                lines.add(location - 1)
        return sorted(lines)

    def describe(self):
        mode = "quick" if self.quick else "full"
        lines = ["SRAM test %s, %s mode, step %d (%s)" % (SRAM_STATES[self.state], mode, self.step,
                                                          SRAM_STEPS.get(self.step, "?"))]
        if self.state == 1:
            lines.append("march at word address 0x%05x" % self.progress)
        if self.state == 3:
            lines.append("%d failing reads, the first at word address 0x%05x in step %d (%s): expected 0x%09x, "
                         "read 0x%09x" % (self.fail_count, self.fail_address, self.fail_step,
                                          SRAM_STEPS.get(self.fail_step, "?"), self.expected, self.read))
            if self.fail_step == 1:
                lines += self.describe_data()
            elif self.fail_step == 2:
                lines.append("the data lines and byte writes passed")
                lines += self.describe_address()
            else:
                lines.append("the data and address lines passed and the march failed, so the fault lies in single "
                             "words, not on a whole line")
                lines.append("lines that differed in the march: %s" % line_list(self.data_mask, "sram_dq", 36))
        lines.append("frames discarded during tests since the core reset: %d" % self.discarded)
        return lines

    def describe_data(self):
        lines = []
        low = self.expected & ~self.read
        high = ~self.expected & self.read & (2 ** 36 - 1)
        if low:
            lines.append("at the first failure, read 0 where 1 was written on %s" % line_list(low, "sram_dq", 36))
        if high:
            lines.append("at the first failure, read 1 where 0 was written on %s" % line_list(high, "sram_dq", 36))
        lines.append("failing data lines: %s" % line_list(self.data_mask, "sram_dq", 36))
        lines.append("byte lanes with failing lines: %s" % ", ".join(
            "%d (sram_dq[%d:%d])" % (lane, 9 * lane + 8, 9 * lane) for lane in self.lanes()))
        for lane in self.whole_lanes():
            lines.append("all nine lines of lane %d fail, which points to its byte write sram_bw_n[%d] rather "
                         "than to the data lines" % (lane, lane))
        if bin(self.data_mask).count("1") == 2 and not self.whole_lanes():
            lines.append("two data lines fail, so they may be shorted together")
        if self.address_mask:
            lines.append("the address step failed too, which a data line fault causes by itself, so judge the "
                         "address lines only once the data lines pass")
        return lines

    def describe_address(self):
        locations = ["address 0" if k == 0 else "address 2^%d" % (k - 1)
                     for k in range(21) if self.address_mask >> k & 1]
        lines = ["address step locations read back wrong: %s" % ", ".join(locations)]
        named = self.address_lines()
        if named:
            lines.append("address lines named: %s" % ", ".join("sram_addr[%d]" % k for k in named))
        if self.address_mask == 1 and len(named) == 1:
            lines.append("only address 0 reads wrong, so sram_addr[%d] is stuck at 0 or at 1" % named[0])
        elif len(named) >= 2:
            lines.append("more than one line is named, so these lines may be shorted together")
        return lines


# spur list

def ratio_db(peak, floor):
    if float_value(peak) <= 0 or float_value(floor) <= 0:
        return float("nan")
    return 10 * math.log10(float_value(peak) / float_value(floor))


def decode_spur(words):
    peak = words[2] | bits(words[4], 3, 0) << 32
    floor = words[3] | bits(words[4], 7, 4) << 32
    decimation = bits(words[0], 6, 4)
    bin_number = bits(words[0], 27, 16)
    return {
        "channel": bits(words[0], 2, 0),
        "decimation": decimation,
        "tuning": bits(words[0], 15, 8),
        "bin": bin_number,
        "offset": words[1],
        "frequency_hz": bin_frequency(words[1], decimation, bin_number),
        "peak": peak,
        "floor": floor,
        "ratio_db": ratio_db(peak, floor),
        "average": bits(words[4], 23, 16),
        "first_index": words[5] | bits(words[6], 15, 0) << 32,
        "candidate": words[7],
    }
