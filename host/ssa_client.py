#!/usr/bin/env python3
# Spur search engine bring-up client

import argparse
import csv
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ssa_host as h  # noqa: E402


def say(text):
    print(text, flush=True)


def number(text):
    return int(text, 0)


def address_of(text):
    if text.upper() in h.REGISTER_NAMES:
        return h.REGISTER_NAMES[text.upper()]
    return int(text, 0)


def wait_for(engine, address, done, limit, interval):
    deadline = time.monotonic() + limit
    while True:
        value = engine.read_one(address)
        if done(value):
            return value
        if time.monotonic() > deadline:
            raise h.ProtocolError("0x%06x still reads 0x%08x after %.1f s" % (address, value, limit))
        time.sleep(interval)


# identity and status

def command_id(engine, args):
    identity, version, status, epoch = engine.read(h.ID, 4)
    overruns = engine.read_one(h.OVERRUNS)
    eth = engine.read_one(h.ETH_STATUS)
    say("ID 0x%08x" % identity)
    say("VERSION 0x%08x" % version)
    say("STATUS 0x%08x (%s)" % (status, h.describe_status(status)))
    say("EPOCH %d" % (epoch & 0xFF))
    say("OVERRUNS %d" % overruns)
    say("ETH_STATUS 0x%08x (%s)" % (eth, h.describe_eth(eth)))
    if identity != h.MAGIC:
        say("ID is not 0x%08x, so this is not a spur search engine image" % h.MAGIC)
        return 3
    if args.expect_version is not None and version != args.expect_version:
        say("VERSION is not the expected 0x%08x" % args.expect_version)
        return 3
    return 0


def command_status(engine, args):
    status = engine.read_one(h.STATUS)
    say("STATUS 0x%08x (%s)" % (status, h.describe_status(status)))
    say("EPOCH %d" % (engine.read_one(h.EPOCH) & 0xFF))
    say("OVERRUNS %d" % engine.read_one(h.OVERRUNS))
    search, spurs = engine.read(h.SEARCH_CONTROL, 2)
    say("SEARCH_CONTROL 0x%x, SPUR_COUNT %d, ABANDONED %s" % (search, spurs, abandoned(engine)))
    for channel in range(8):
        state = engine.read_one(h.CHANNEL_BASE + 32 * channel + 4)
        counts = engine.read_one(h.AVERAGING_BASE + 16 * channel + 7)
        say("channel %d STATE 0x%04x tuning %d, COUNTS %d completed %d voided"
            % (channel, state, state & 0xFF, counts & 0xFFFF, counts >> 16))
    return 0


# registers

def command_read(engine, args):
    address = address_of(args.address)
    status, words = engine.read_status(address, args.count)
    for k, word in enumerate(words):
        say("0x%06x 0x%08x" % (address + k, word))
    if status != h.SUCCESS:
        say("status %d (%s)" % (status, h.STATUS_NAMES.get(status, "?")))
        return 2
    return 0


def command_write(engine, args):
    address = address_of(args.address)
    status = engine.write_status(address, [number(v) for v in args.values])
    say("write of %d words at 0x%06x: status %d (%s)" % (len(args.values), address, status,
                                                          h.STATUS_NAMES.get(status, "?")))
    return 0 if status == h.SUCCESS else 2


# PHY and MDIO

def command_phy(engine, args):
    if args.wait:
        wait_for(engine, h.PHY_STATUS, lambda v: h.bits(v, 9, 8) == 3 or v >> 12 & 1, args.wait, 0.05)
    status, identifier = engine.read(h.PHY_STATUS, 2)
    say("PHY_STATUS 0x%08x" % status)
    say("PHY_ID 0x%08x" % identifier)
    say("PHY %s" % h.describe_phy(status, identifier))
    return 0 if h.bits(status, 9, 8) == 3 and not status >> 12 & 1 else 3


def mdio(engine, args, write, register, value=0):
    phy = args.phy
    if phy is None:
        status = engine.read_one(h.PHY_STATUS)
        if h.bits(status, 9, 8) != 3 or status >> 12 & 1:
            raise h.ProtocolError("no PHY address found yet (%s), give one with --phy"
                                  % h.describe_phy(status, 0))
        phy = h.bits(status, 4, 0)
    command = (value & 0xFFFF) | (register & 31) << 16 | (phy & 31) << 21 | (1 << 28 if write else 0)
    engine.write(h.MDIO_COMMAND, command)
    result = wait_for(engine, h.MDIO_RESULT, lambda v: not v >> 16 & 1, args.limit, 0.01)
    return phy, result & 0xFFFF


def command_mdio(engine, args):
    register = number(args.register)
    if args.action == "read":
        phy, value = mdio(engine, args, False, register)
        say("MDIO PHY %d register %d: 0x%04x" % (phy, register, value))
    else:
        phy, _ = mdio(engine, args, True, register, number(args.value))
        say("MDIO PHY %d register %d written with 0x%04x" % (phy, register, number(args.value)))
    return 0


# receiver

def command_receiver(engine, args):
    if args.action == "train":
        engine.write(h.RECEIVER_CONTROL, 1)
        say("training started")
        time.sleep(args.interval)
        wait_for(engine, h.RECEIVER_STATUS, lambda v: v & 1, args.limit, args.interval)
    elif args.action == "resync":
        engine.write(h.RESYNC, 1)
        say("RESYNC written")
        return 0
    elif args.action == "capture":
        engine.write(h.RECEIVER_CAPTURE, 1)
        capture = wait_for(engine, h.RECEIVER_CAPTURE, lambda v: v & 3 == 2, args.limit, args.interval)
        count = h.bits(capture, 26, 16)
        words = engine.read(h.CAPTURE_DATA, count)
        say("capture done, %d words" % count)
        if args.output:
            with open(args.output, "w") as file:
                file.write("word,value\n")
                for k, word in enumerate(words):
                    file.write("%d,0x%08x\n" % (k, word))
            say("capture written to %s" % args.output)
        else:
            for k in range(0, len(words), 8):
                say("%4d  %s" % (k, " ".join("%08x" % w for w in words[k:k + 8])))
        return 0

    status, locks, bad, alignment = engine.read(h.RECEIVER_STATUS, 4)
    lanes = engine.read(h.RECEIVER_BASE + 4, 5)
    clock, sequencer, faults = engine.read(h.RECEIVER_CLOCK, 3)
    say("receiver STATUS 0x%08x (%s)" % (status, h.describe_receiver(status)))
    say("LOCKS %d declared, %d lost" % (locks & 0xFF, locks >> 8 & 0xFF))
    say("BAD_WORDS %d" % (bad & 0xFFFF))
    slips = [h.bits(alignment, 7 + 3 * k, 5 + 3 * k) for k in range(4)]
    slips = [s - 8 if s & 4 else s for s in slips]
    say("ALIGNMENT 0x%05x: frame position %d, slips of lanes 0 to 3: %s"
        % (alignment, alignment & 0x1F, " ".join("%d" % s for s in slips)))
    for k, word in enumerate(lanes):
        name = "LANE%d" % k if k < 4 else "FRAME"
        say("%s tap %d, eye edge %d%s" % (name, word & 0x7F, h.bits(word, 14, 8), ", CFLAG" if word >> 16 & 1 else ""))
    say("CLOCK 0x%08x (%s)" % (clock, h.describe_clock(clock)))
    say("SEQUENCER 0x%08x: step %d, fault epoch %d" % (sequencer, sequencer & 7, h.bits(sequencer, 23, 16)))
    say("FAULTS %d clock losses, %d lock losses and resyncs" % (faults & 0xFFFF, faults >> 16))
    return 0


# SRAM test

def command_sram_test(engine, args):
    if not args.read_only:
        if engine.read_one(h.SEARCH_CONTROL) & 1:
            say("the search runs, so the SRAM test cannot start (stop it with: search stop)")
            return 2
        engine.write(h.SRAM_TEST, 3 if args.quick else 1)
        say("SRAM test started, %s mode" % ("quick" if args.quick else "full"))
        wait_for(engine, h.SRAM_TEST, lambda v: v & 3 >= 2, args.limit, args.interval)
    result = h.SramResult(engine.read(h.SRAM_TEST, 12))
    say("SRAM_TEST 0x%08x" % result.registers[0])
    for line in result.describe():
        say(line)
    return {2: 0, 3: 3}.get(result.state, 3 if not args.read_only else 0)


# channels and spectra

def command_retune(engine, args):
    base = h.CHANNEL_BASE + 32 * args.channel
    offset = h.offset_word(args.frequency) if args.frequency is not None else number(args.offset)
    mode = args.decimation | args.gain << 4 | (0 if args.no_overlap else 1) << 8
    before = engine.read_one(base + 4) & 0xFF
    engine.write(base + 1, [offset, mode, args.averages])
    engine.write(base, 1)
    after = wait_for(engine, base + 4, lambda v: v & 0xFF != before, args.limit, 0.01) & 0xFF
    say("channel %d retuned: offset 0x%08x (%.3f Hz), D = %d, gain %d, N = %d, tuning %d -> %d"
        % (args.channel, offset, h.offset_frequency(offset), 64 << args.decimation, args.gain, args.averages,
           before, after))
    return 0


def header_lines(channel, header):
    tag, offset, frames = header[1], header[2], header[3]
    index = header[4] | (header[5] & 0xFFFF) << 32
    return [
        ("channel", "%d" % channel),
        ("CONTROL", "0x%08x" % header[0]),
        ("HELD_TAG", "0x%08x" % tag),
        ("tuning", "%d" % (tag & 0xFF)),
        ("epoch", "%d" % h.bits(tag, 15, 8)),
        ("decimation", "%d" % h.bits(tag, 18, 16)),
        ("gain", "%d" % h.bits(tag, 23, 20)),
        ("overlap", "%d" % (tag >> 24 & 1)),
        ("complete", "%d" % (tag >> 28 & 1)),
        ("overloaded", "%d" % (tag >> 29 & 1)),
        ("HELD_OFFSET", "0x%08x" % offset),
        ("offset_hz", "%.4f" % h.offset_frequency(offset)),
        ("frames", "%d" % (frames & 0x7FF)),
        ("N", "%d" % h.bits(frames, 26, 16)),
        ("first_index", "%d" % index),
        ("HELD_SATURATED", "%d" % header[6]),
        ("COUNTS", "0x%08x" % header[7]),
    ]


def command_spectrum(engine, args):
    base = h.AVERAGING_BASE + 16 * args.channel
    if engine.write_status(base, [1]) != h.SUCCESS:
        say("channel %d has no complete average to hold (or the SRAM test runs)" % args.channel)
        return 2
    try:
        header = engine.read(base, 8)
        fields = header_lines(args.channel, header)
        for name, value in fields:
            say("%s %s" % (name, value))
        average = engine.read_spectrum(h.SPECTRUM_BASE + h.BINS * args.channel, h.BINS)
        peaks = engine.read_spectrum(h.MAX_HOLD_BASE + h.BINS * args.channel, h.BINS)
    finally:
        engine.write(base, 2)
    say("held spectrum read, %d average and %d max-hold bins, released" % (len(average), len(peaks)))
    offset = header[2]
    decimation = h.bits(header[1], 18, 16)
    with open(args.output, "w", newline="") as file:
        for name, value in fields:
            file.write("# %s %s\n" % (name, value))
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["bin", "frequency_hz", "average", "max_hold", "average_value", "max_hold_value"])
        for k in range(h.BINS):
            writer.writerow([k, "%.4f" % h.bin_frequency(offset, decimation, k), "0x%09x" % average[k],
                             "0x%09x" % peaks[k], "%.6g" % h.float_value(average[k]),
                             "%.6g" % h.float_value(peaks[k])])
    say("spectrum written to %s" % args.output)
    return 0


# candidate list and search

def command_candidates(engine, args):
    if args.action == "add":
        offset = h.offset_word(args.frequency) if args.frequency is not None else number(args.offset)
        engine.write(h.CANDIDATE_INDEX, [args.index, offset, args.decimation | args.gain << 4, 1])
        say("candidate %d committed: offset 0x%08x (%.3f Hz), D = %d, gain %d"
            % (args.index, offset, h.offset_frequency(offset), 64 << args.decimation, args.gain))
        if args.count is not None:
            engine.write(h.CANDIDATE_COUNT, args.count)
            say("CANDIDATE_COUNT %d" % args.count)
        return 0
    if args.action == "load":
        entries = []
        with open(args.file) as file:
            for row in csv.DictReader(line for line in file if not line.startswith("#")):
                offset = h.offset_word(float(row["frequency_hz"])) if row.get("frequency_hz") \
                    else number(row["offset"])
                entries.append((offset, int(row.get("decimation") or 0), int(row.get("gain") or 0)))
        for index, (offset, decimation, gain) in enumerate(entries):
            engine.write(h.CANDIDATE_INDEX, [index, offset, decimation | gain << 4, 1])
        engine.write(h.CANDIDATE_COUNT, len(entries))
        say("%d candidates committed, CANDIDATE_COUNT %d" % (len(entries), len(entries)))
        return 0
    count = engine.read_one(h.CANDIDATE_COUNT)
    words = engine.read(h.CANDIDATE_LIST, 4 * count) if count else []
    say("CANDIDATE_COUNT %d" % count)
    for index in range(count):
        offset, mode, flags = words[4 * index:4 * index + 3]
        state = "held by channel %d" % h.bits(flags, 6, 4) if flags & 8 else "visited" if flags & 1 else "unvisited"
        extra = "".join([", spur found" if flags & 2 else "", ", overloaded" if flags & 4 else ""])
        say("candidate %d: offset 0x%08x (%.3f Hz), D = %d, gain %d, %s%s"
            % (index, offset, h.offset_frequency(offset), 64 << (mode & 7), h.bits(mode, 7, 4), state, extra))
    return 0


# An image before 0x00050000 has no ABANDONED register and ends its read with a bus error.
def abandoned(engine):
    status, words = engine.read_status(h.ABANDONED)
    return "%d" % words[0] if status == h.SUCCESS else "unreadable (%s)" % h.STATUS_NAMES.get(status, "?")


def show_progress(engine):
    control = engine.read_one(h.SEARCH_CONTROL)
    progress = engine.read_one(h.PROGRESS) & 0x7FF
    count = engine.read_one(h.CANDIDATE_COUNT)
    spurs = engine.read_one(h.SPUR_COUNT)
    say("search %s%s, PROGRESS %d of %d, SPUR_COUNT %d, ABANDONED %s"
        % ("running" if control & 1 else "stopped", ", a channel holds a candidate" if control & 2 else "",
           progress, count, spurs, abandoned(engine)))
    return control, progress, count


def command_search(engine, args):
    if args.action == "settings":
        settings = [(h.REPEATS, args.repeats), (h.THRESHOLD, args.threshold), (h.WINDOW, args.window),
                    (h.GUARD, args.guard), (h.SEARCH_LOW, args.low), (h.SEARCH_HIGH, args.high),
                    (h.OVERLAP, args.overlap), (h.SEARCH_AVERAGES, args.averages)]
        for address, value in settings:
            if value is not None:
                engine.write(address, value)
        names = ["REPEATS", "THRESHOLD", "WINDOW", "GUARD", "SEARCH_LOW", "SEARCH_HIGH", "OVERLAP", "AVERAGES"]
        values = engine.read(h.REPEATS, 8)
        say(", ".join("%s %d" % pair for pair in zip(names, values)))
        return 0
    if args.action == "run":
        engine.write(h.SEARCH_CONTROL, 1)
        say("search started")
    elif args.action == "stop":
        engine.write(h.SEARCH_CONTROL, 0)
        say("search stopped")
    elif args.action == "wait":
        deadline = time.monotonic() + args.limit
        while True:
            control, progress, count = show_progress(engine)
            if progress >= count and not control & 2:
                return 0
            if time.monotonic() > deadline:
                say("the search did not visit every candidate within %.0f s" % args.limit)
                return 3
            time.sleep(args.interval)
    show_progress(engine)
    return 0


def command_spurs(engine, args):
    if args.clear:
        engine.write(h.SPUR_CLEAR, 1)
        say("spur list cleared")
        return 0
    count = engine.read_one(h.SPUR_COUNT)
    words = engine.read(h.SPUR_LIST, 8 * count) if count else []
    say("SPUR_COUNT %d" % count)
    rows = []
    for record in range(count):
        raw = words[8 * record:8 * record + 8]
        spur = h.decode_spur(raw)
        rows.append((record, raw, spur))
        say("spur %d: channel %d, candidate %d, bin %d, %.3f Hz, peak/floor %.2f dB, average %d, tuning %d"
            % (record, spur["channel"], spur["candidate"], spur["bin"], spur["frequency_hz"], spur["ratio_db"],
               spur["average"], spur["tuning"]))
    if args.output:
        with open(args.output, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["record"] + ["word%d" % k for k in range(8)] +
                            ["channel", "candidate", "bin", "frequency_hz", "ratio_db", "average", "tuning",
                             "first_index"])
            for record, raw, spur in rows:
                writer.writerow([record] + ["0x%08x" % w for w in raw] +
                                [spur["channel"], spur["candidate"], spur["bin"], "%.4f" % spur["frequency_hz"],
                                 "%.3f" % spur["ratio_db"], spur["average"], spur["tuning"], spur["first_index"]])
        say("spur list written to %s" % args.output)
    return 0


def parser():
    top = argparse.ArgumentParser(description="Bring-up and production test client of the spur search engine.")
    top.add_argument("--host", default=os.environ.get("SSA_HOST", "192.168.10.2"),
                     help="engine address (default 192.168.10.2, or SSA_HOST)")
    top.add_argument("--port", type=int, default=int(os.environ.get("SSA_PORT", h.ENGINE_PORT)),
                     help="engine UDP port (default 50000, or SSA_PORT)")
    top.add_argument("--timeout", type=float, default=float(os.environ.get("SSA_TIMEOUT", 0.5)),
                     help="seconds to wait for each reply before sending the request again (default 0.5)")
    top.add_argument("--retries", type=int, default=int(os.environ.get("SSA_RETRIES", 3)),
                     help="times a request is sent again with the same sequence number (default 3)")
    top.add_argument("--verbose", action="store_true", help="report sessions, retries and ignored replies")
    commands = top.add_subparsers(dest="command", required=True)

    p = commands.add_parser("id", help="ID, VERSION, STATUS, EPOCH, OVERRUNS, ETH_STATUS")
    p.add_argument("--expect-version", type=number, help="fail unless VERSION reads this word")
    commands.add_parser("status", help="global status, search and every channel")

    p = commands.add_parser("read", help="read registers")
    p.add_argument("address", help="word address or register name")
    p.add_argument("count", type=int, nargs="?", default=1)

    p = commands.add_parser("write", help="write registers")
    p.add_argument("address", help="word address or register name")
    p.add_argument("values", nargs="+")

    p = commands.add_parser("phy", help="PHY discovery: PHY_STATUS and PHY_ID")
    p.add_argument("--wait", type=float, default=0, help="seconds to wait for the scan to end")

    p = commands.add_parser("mdio", help="read or write a PHY register")
    p.add_argument("action", choices=["read", "write"])
    p.add_argument("register")
    p.add_argument("value", nargs="?", default="0")
    p.add_argument("--phy", type=int, help="PHY address (default: the one the scan found)")
    p.add_argument("--limit", type=float, default=2.0, help="seconds to wait for MDIO_RESULT busy to clear")

    p = commands.add_parser("receiver", help="receiver status, training, capture and RESYNC")
    p.add_argument("action", nargs="?", choices=["status", "train", "capture", "resync"], default="status")
    p.add_argument("--output", help="file for the captured words")
    p.add_argument("--limit", type=float, default=5.0)
    p.add_argument("--interval", type=float, default=0.05)

    p = commands.add_parser("sram-test", help="run the SRAM test and name the failing lines")
    mode = p.add_mutually_exclusive_group()
    mode.add_argument("--quick", action="store_true", help="data and address lines only")
    mode.add_argument("--full", action="store_true", help="data and address lines and the march (the default)")
    mode.add_argument("--read-only", action="store_true", help="decode the registers without starting a test")
    p.add_argument("--limit", type=float, default=10.0, help="seconds to wait for the test to end")
    p.add_argument("--interval", type=float, default=0.05)

    p = commands.add_parser("retune", help="retune a channel by hand")
    p.add_argument("channel", type=int, choices=range(8))
    where = p.add_mutually_exclusive_group(required=True)
    where.add_argument("--offset", help="offset word")
    where.add_argument("--frequency", type=float, help="offset in Hz")
    p.add_argument("--decimation", type=int, default=0, choices=range(7), help="code c, D = 64 x 2^c")
    p.add_argument("--gain", type=int, default=0, choices=range(16))
    p.add_argument("--averages", type=int, default=16)
    p.add_argument("--no-overlap", action="store_true")
    p.add_argument("--limit", type=float, default=5.0, help="seconds to wait for the new tuning")

    p = commands.add_parser("spectrum", help="hold a channel, save both traces with the header, release")
    p.add_argument("channel", type=int, choices=range(8))
    p.add_argument("--output", required=True, help="CSV file")

    p = commands.add_parser("candidates", help="candidate list")
    p.add_argument("action", nargs="?", choices=["list", "add", "load"], default="list")
    p.add_argument("file", nargs="?", help="CSV with frequency_hz or offset, decimation and gain (load)")
    p.add_argument("--index", type=int, default=0)
    p.add_argument("--offset")
    p.add_argument("--frequency", type=float)
    p.add_argument("--decimation", type=int, default=0, choices=range(7))
    p.add_argument("--gain", type=int, default=0, choices=range(16))
    p.add_argument("--count", type=int, help="CANDIDATE_COUNT to write after the entry")

    p = commands.add_parser("search", help="search settings, run, stop, wait and progress")
    p.add_argument("action", nargs="?", choices=["progress", "run", "stop", "wait", "settings"], default="progress")
    for name in ["repeats", "threshold", "window", "guard", "low", "high", "overlap", "averages"]:
        p.add_argument("--" + name, type=int)
    p.add_argument("--limit", type=float, default=600.0)
    p.add_argument("--interval", type=float, default=0.5)

    p = commands.add_parser("spurs", help="read the spur list")
    p.add_argument("--output", help="CSV file")
    p.add_argument("--clear", action="store_true", help="empty the list instead")
    return top


COMMANDS = {
    "id": command_id, "status": command_status, "read": command_read, "write": command_write,
    "phy": command_phy, "mdio": command_mdio, "receiver": command_receiver, "sram-test": command_sram_test,
    "retune": command_retune, "spectrum": command_spectrum, "candidates": command_candidates,
    "search": command_search, "spurs": command_spurs,
}


def main():
    args = parser().parse_args()
    log = (lambda text: print("client: " + text, file=sys.stderr, flush=True)) if args.verbose else None
    try:
        with h.Engine(args.host, args.port, args.timeout, args.retries, log) as engine:
            engine.open()
            status = COMMANDS[args.command](engine, args)
            if args.verbose:
                log("%d requests sent again, %d stray replies ignored" % (engine.retried, engine.ignored))
            return status
    except h.ProtocolError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    except BrokenPipeError:
        # stdout closed by a pager or head: end quietly
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        return 1


if __name__ == "__main__":
    sys.exit(main())
