#!/usr/bin/env python3
# usage: scan_compare.py CHAINS_JSON WINDOW LOG...; each LOG is one run from its own initial state
import json
import sys


def read_log(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        for line in handle:
            cycle, scan_in, scan_out = line.split()
            for chain in range(chains):
                inputs[chain].append(scan_in[chains - 1 - chain])
                outputs[chain].append(scan_out[chains - 1 - chain])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def shifted(scan_in, scan_out, window):
    """Delay and inversion at which the input comes out whole, or None."""
    for parity in (0, 1):
        pattern = scan_in[:window] if parity == 0 else invert(scan_in[:window])
        rest = scan_in[window] if parity == 0 else invert(scan_in[window])
        delay = scan_out.find(pattern)
        while delay >= 0:
            if scan_out[delay + window:].strip(rest) == "":
                return delay, parity
            delay = scan_out.find(pattern, delay + 1)
    return None


def main():
    with open(sys.argv[1]) as handle:
        trace = json.load(handle)
    window = int(sys.argv[2])
    runs = [read_log(path, len(trace["chains"])) for path in sys.argv[3:]]
    if not runs or not runs[0][0][0]:
        print("FAIL shift: the simulation wrote no cycles")
        return 1

    status = 0
    for entry in sorted(trace["chains"], key=lambda item: item["chain"]):
        chain = entry["chain"]
        traced = entry["length"]
        problems = [f"FAIL chain {chain} trace: {fault}" for fault in entry["faults"]]
        if traced is None:
            problems.append(f"FAIL chain {chain} trace: no complete path from {entry['scan_in']} to a scan_out port")
        scan_in = runs[0][0][chain]
        outputs = [run[1][chain] for run in runs]
        found = shifted(scan_in, outputs[0], window)
        # outputs are judged from the cycle where the chain has filled
        start = traced if traced is not None else (found[0] if found else len(scan_in))
        unknown = [bit for bit in outputs[0][start:] if bit not in "01"]
        differ = [cycle for cycle in range(start, len(scan_in))
                  if len({output[cycle] for output in outputs}) > 1]
        if unknown:
            problems.append(f"FAIL chain {chain} shift: {len(unknown)} unknown output bits after the chain filled")
        if differ:
            problems.append(f"FAIL chain {chain} shift: the output depends on the initial state from cycle {differ[0]}")
        if found is None:
            problems.append(f"FAIL chain {chain} shift: the pattern never came out whole in {len(scan_in)} cycles")
            shift_text = "pattern not found"
        else:
            kind = "inverting" if found[1] else "non-inverting"
            shift_text = f"shifted {found[0]} flops, {kind}"
            if traced is not None and (found[0], found[1]) != (traced, entry["parity"]):
                problems.append(f"FAIL chain {chain} shift: {shift_text}, against the traced {traced} flops, "
                                f"{'inverting' if entry['parity'] else 'non-inverting'}")
        if traced is not None:
            kind = "inverting" if entry["parity"] else "non-inverting"
            trace_text = f"traced {traced} flops, {entry['latches']} lockup latches, {kind}"
        else:
            trace_text = "trace incomplete"
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} chain {chain}: {entry['scan_in']} to {entry['scan_out'] or '?'}, {trace_text}; {shift_text}")
        for problem in problems:
            print(problem)
        if problems:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
