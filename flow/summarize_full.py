#!/usr/bin/env python3
"""Summary of the full-size seeds"""
import argparse
import os
import re
import sys

# sign-off targets in MHz, by clock name without the global prefix or hierarchy
TARGETS = {"clk_sample": 100.0, "clk_core": 90.0, "clk_eth_tx": 125.0, "clk_eth_rx": 125.0}
# the headroom goal, a tenth over the clocks that the back end closes
HEADROOM = {"clk_sample": 110.0, "clk_core": 99.0}
EDGE_CLOCK = "eclk"
EDGE_TARGET = 200.0

UTILISATION = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO",
               "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL")

FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': "
                  r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
RELATED_FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for +(.+?) +-> +(.+?): "
                          r"([0-9.]+|inf) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: ([0-9]+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) .+:$")
SUMMARY = re.compile(r"^([0-9]+) warnings?, ([0-9]+) errors?$")
USAGE = re.compile(r"^Info:\s+(\S+):\s+([0-9]+)/\s*([0-9]+)\s+([0-9]+)%$")
SOURCE = re.compile(r"^Info: {20,}\S+$")
ROUTE_TIME = re.compile(r"^Info: Router1 time ([0-9.]+)s$")

# routing time allowed per seed, in seconds
ROUTE_LIMIT = 3600.0

# every other line that nextpnr-ecp5 0.11.1 writes after routing
KNOWN = [re.compile(pattern) for pattern in (
    r"^$",
    r"^Info: Checksum: 0x[0-9a-f]+$",
    r"^Info: Critical path report for clock '.+' \((posedge|negedge) -> (posedge|negedge)\):$",
    r"^Info: Critical path report for cross-domain path '.+' -> '.+':$",
    r"^Info: +type curr +total name$",
    r"^Info: +(clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew) +-?[0-9.]+ +-?[0-9.]+ (Source|Net) .+$",
    r"^Info: +Sink .+$",
    r"^Info: -?[0-9.]+ ns logic, -?[0-9.]+ ns routing$",
    r"^Info: Clock to clock delay .+ -> .+: -?[0-9.]+ ns$",
    r"^Info: Clock '.+' has no interior paths$",
    r"^Info: No Fmax available; no interior timing paths found in design\.$",
    r"^Info: Max delay .+ -> .+: -?[0-9.]+ ns$",
    r"^Info: Slack histogram:$",
    r"^Info:  legend: \* represents [0-9]+ endpoint\(s\)$",
    r"^Info: +\+ represents \[1,[0-9]+\) endpoint\(s\)$",
    r"^Info: \[ *-?[0-9]+, *-?[0-9]+\) \|\**\+? ?$",
    r"^Info: Program finished normally\.$",
)]


def clock_name(name):
    name = name.replace("$glbnet$", "").split(".")[-1]
    return name.split("$")[0]


def read_seed(directory, seed):
    seed_result = {"seed": seed, "status": None, "finished": False, "cause": "", "clocks": {},
                   "related": [], "hold": None, "route_seconds": None, "usage": [], "faults": [], "unjudged": []}
    log_path = os.path.join(directory, f"nextpnr_{seed}.log")
    status_path = os.path.join(directory, f"status_{seed}")

    # read the exit status of timeout and nextpnr
    if not os.path.exists(status_path):
        seed_result["unjudged"].append(f"missing status file {status_path}")
    else:
        text = open(status_path).read().strip()
        if not re.fullmatch(r"[0-9]+", text):
            seed_result["unjudged"].append(f"status file {status_path} holds '{text}'")
        else:
            seed_result["status"] = int(text)
    if not os.path.exists(log_path):
        seed_result["cause"] = "missing log"
        seed_result["unjudged"].append(f"missing log {log_path}")
        return seed_result
    lines = open(log_path, errors="replace").read().splitlines()

    # keep the last utilisation table
    for index, line in enumerate(lines):
        if line == "Info: Device utilisation:":
            usage = {}
            for row in lines[index + 1:]:
                match = USAGE.match(row)
                if not match:
                    break
                usage[match.group(1)] = f"{match.group(1)} {match.group(2)}/{match.group(3)}"
            seed_result["usage"] = [usage[kind] for kind in UTILISATION if kind in usage]

    # find the cause of an early end
    errors = [line for line in lines if line.startswith("ERROR:")
              and not FMAX.match(line) and not RELATED_FMAX.match(line) and not HOLD_PATH.match(line)]
    starts = [index for index, line in enumerate(lines) if line == "Info: Routing complete."]
    finished = any(line == "Info: Program finished normally." for line in lines)
    if seed_result["status"] == 124:
        seed_result["cause"] = "time-out"
    elif seed_result["status"] is not None and seed_result["status"] > 128:
        seed_result["cause"] = f"stopped by signal {seed_result['status'] - 128}"
    elif errors:
        seed_result["cause"] = "nextpnr " + errors[0]
    elif not starts:
        seed_result["cause"] = "log ends before routing finished"
    elif not finished:
        seed_result["cause"] = "log ends after routing"
    # A seed that timeout stopped before routing ended has failed, and that is
    # its judgement. A log cut short for any other reason cannot be judged.
    if not starts and seed_result["status"] == 124:
        seed_result["faults"].append("did not finish before the time limit")
        return seed_result
    if not starts:
        seed_result["unjudged"].append(f"no final timing section in {log_path}")
        return seed_result
    seed_result["finished"] = finished and seed_result["status"] not in (None, 124) and not errors

    # parse the final timing section line by line
    in_sources = False
    seen_fmax = False
    hold = 0
    for number, line in enumerate(lines[starts[-1] + 1:], start=starts[-1] + 2):
        if re.match(r"^Info: +Defined in:$", line):
            in_sources = True
            continue
        if in_sources and SOURCE.match(line):
            continue
        in_sources = False
        match = FMAX.match(line)
        if match:
            seen_fmax = True
            level, name, achieved, verdict, target = match.groups()
            seed_result["clocks"][clock_name(name)] = (float(achieved), float(target), verdict)
            if level == "Warning":
                seed_result["faults"].append(f"clock {name} failed as a warning, so --timing-allow-fail was set")
            continue
        match = RELATED_FMAX.match(line)
        if match:
            level, launch, capture, achieved, verdict, target = match.groups()
            seed_result["related"].append((launch, capture, achieved, verdict, target))
            if verdict != "PASS":
                seed_result["faults"].append(f"related clocks {launch} -> {capture} at {achieved} MHz, {target} MHz needed")
            continue
        match = HOLD_COUNT.match(line)
        if match:
            hold += int(match.group(1))
            continue
        match = HOLD_PATH.match(line)
        if match:
            if match.group(1) == "Warning":
                seed_result["faults"].append("hold violation reported as a warning, so --timing-allow-fail was set")
            continue
        match = SUMMARY.match(line)
        if match:
            continue
        match = ROUTE_TIME.match(line)
        if match:
            seed_result["route_seconds"] = float(match.group(1))
            continue
        if line == "Info: No Fmax available; no interior timing paths found in design.":
            seen_fmax = True
        if any(pattern.match(line) for pattern in KNOWN):
            continue
        seed_result["unjudged"].append(f"{log_path}:{number}: line not understood: {line.strip()[:100]}")
    if not seen_fmax:
        seed_result["unjudged"].append(f"no Max frequency lines after routing in {log_path}")
        return seed_result
    seed_result["hold"] = hold
    if seed_result["route_seconds"] is None:
        seed_result["unjudged"].append(f"no Router1 time line in {log_path}")
    elif seed_result["route_seconds"] > ROUTE_LIMIT:
        seed_result["faults"].append(f"routed in {seed_result['route_seconds']:.0f} s, over the {ROUTE_LIMIT:.0f} s limit")

    # judge the clocks against the sign-off targets
    for name, (achieved, target, verdict) in seed_result["clocks"].items():
        expected = EDGE_TARGET if name == EDGE_CLOCK else TARGETS.get(name)
        if expected is None:
            seed_result["unjudged"].append(f"clock {name} is not one of the sign-off clocks")
        elif abs(target - expected) > 0.005:
            seed_result["faults"].append(f"clock {name} constrained to {target:.2f} MHz, not {expected:.2f}")
        elif verdict != "PASS":
            seed_result["faults"].append(f"clock {name} at {achieved:.2f} MHz, {expected:.2f} needed")
    for name in TARGETS:
        if name not in seed_result["clocks"]:
            seed_result["faults"].append(f"clock {name} not reported")
    if hold:
        seed_result["faults"].append(f"{hold} hold violations")
    if seed_result["status"] not in (None, 0):
        seed_result["faults"].append(f"nextpnr status {seed_result['status']}")
    return seed_result


def clock_cell(seed_result, name):
    if name not in seed_result["clocks"]:
        return "not reported" if seed_result["hold"] is not None else "-"
    achieved, target, verdict = seed_result["clocks"][name]
    return f"{achieved:.2f}/{target:.0f} {verdict}"


def main():
    parser = argparse.ArgumentParser(description="Summarize the full-size place and route seeds")
    parser.add_argument("--committed", required=True, help="the committed seed")
    parser.add_argument("--seeds", default="1 2 3 4", help="seeds to read, separated by spaces")
    parser.add_argument("--dir", default="build/full", help="folder with nextpnr_<seed>.log and status_<seed>")
    args = parser.parse_args()
    seeds = args.seeds.split()
    if args.committed not in seeds:
        sys.exit(f"summarize_full: committed seed {args.committed} is not among the seeds {args.seeds}")

    print(f"summarize_full: seeds {', '.join(seeds)} in {args.dir}, committed seed {args.committed}")
    results = [read_seed(args.dir, seed) for seed in seeds]

    # print one row per seed
    header = ["seed", "status", "finished"] + list(TARGETS) + [EDGE_CLOCK, "hold", "route s", "result"]
    rows = []
    for seed_result in results:
        passed = (not seed_result["faults"] and not seed_result["unjudged"] and seed_result["finished"]
                  and seed_result["hold"] == 0)
        seed_result["passed"] = passed
        rows.append([seed_result["seed"],
                     "missing" if seed_result["status"] is None else str(seed_result["status"]),
                     "yes" if seed_result["finished"] else "no"]
                    + [clock_cell(seed_result, name) for name in TARGETS]
                    + [clock_cell(seed_result, EDGE_CLOCK),
                       "-" if seed_result["hold"] is None else str(seed_result["hold"]),
                       "-" if seed_result["route_seconds"] is None else f"{seed_result['route_seconds']:.0f}",
                       "PASS" if passed else "FAIL"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # print causes, faults and utilisation
    unjudged = False
    for seed_result in results:
        seed = seed_result["seed"]
        if seed_result["cause"]:
            print(f"seed {seed}: not finished, {seed_result['cause']}")
        for fault in seed_result["faults"]:
            print(f"seed {seed}: {fault}")
        for problem in seed_result["unjudged"]:
            print(f"seed {seed}: CANNOT JUDGE, {problem}")
            unjudged = True
        if seed_result["usage"]:
            print(f"seed {seed}: " + ", ".join(seed_result["usage"]))
    timed = [seed_result for seed_result in results if seed_result["hold"] is not None]
    if timed and all(EDGE_CLOCK not in seed_result["clocks"] for seed_result in timed):
        print(f"{EDGE_CLOCK}: nextpnr reports no path on the {EDGE_TARGET:.0f} MHz edge clock")

    # report the headroom goal, which does not decide the run
    short = []
    for seed_result in results:
        for name, goal in HEADROOM.items():
            figure = seed_result["clocks"].get(name)
            if figure is None or figure[0] < goal:
                reached = "no figure" if figure is None else f"{figure[0]:.2f} MHz"
                short.append(f"seed {seed_result['seed']} {name} {reached}")
    goals = " and ".join(f"{name} {goal:.0f} MHz" for name, goal in HEADROOM.items())
    if short:
        print(f"headroom: missed ({goals} on every seed): " + ", ".join(short))
    else:
        print(f"headroom: met ({goals} on every seed)")

    # apply the sign-off rule
    passing = [seed_result["seed"] for seed_result in results if seed_result["passed"]]
    committed = next(seed_result for seed_result in results if seed_result["seed"] == args.committed)
    print(f"summary: {len(passing)} of {len(results)} seeds meet every clock with hold"
          f" ({', '.join(passing) if passing else 'none'}), committed seed {args.committed} "
          f"{'passes' if committed['passed'] else 'fails'}")
    if unjudged:
        print("summary: FAIL, some logs could not be judged")
        return 2
    if len(passing) < len(results):
        print("summary: FAIL, every seed must meet every clock with hold and route within the limit")
        return 1
    print("summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
