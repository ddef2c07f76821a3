#!/usr/bin/env python3
"""Simulate reset and a short run in four states, and hold every control output to 0 or 1 after reset."""

import argparse
import os
import re
import subprocess
import sys

CONTROL_OUTPUTS = {"rec_ready", "out_valid", "out_last", "hreadyout", "hresp", "irq"}
# payload outputs that are control signals only while their stream offers a beat
QUALIFIERS = {"out_last": "out_valid"}


def read_samples(path):
    if not os.path.exists(path):
        raise SystemExit("FAIL simulation wrote no samples (%s)" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    signals, samples, done = {}, {}, None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["signals"] and len(words) > 2:
            signals[words[1]] = words[2:]
            samples[words[1]] = []
        elif words[:1] == ["done"] and len(words) == 5 and words[1::2] == ["clk", "hclk"]:
            done = {"clk": int(words[2]), "hclk": int(words[4])}
        elif (len(words) >= 2 and words[0] in signals and words[1].isdigit() and done is None
              and len(words) == 2 + len(signals[words[0]])
              and all(re.fullmatch(r"[01xzXZ]", value) for value in words[2:])):
            samples[words[0]].append(dict(zip(signals[words[0]], [value.lower() for value in words[2:]])))
        else:
            raise SystemExit("FAIL %s line %d not understood: %s" % (path, number, line))
    if done is None:
        raise SystemExit("FAIL simulation ended early: no 'done' line in %s" % path)
    for clock, count in done.items():
        if clock not in samples or len(samples[clock]) != count or count == 0:
            raise SystemExit("FAIL %s: %d %s samples, the bench counted %s"
                             % (path, len(samples.get(clock, [])), clock, count))
    return signals, samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="for the samples and the log")
    parser.add_argument("--simulate", required=True, help="simulator command for the bench and the design")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    sample_file = os.path.join(args.folder, "samples.txt")
    if os.path.exists(sample_file):
        os.remove(sample_file)
    log_file = os.path.join(args.folder, "simulation.log")
    with open(log_file, "w") as log:
        try:
            status = subprocess.run("%s +samples=%s" % (args.simulate, sample_file), shell=True, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit("FAIL simulation: no end after %d s (%s)" % (args.timeout, log_file))
    if status != 0:
        raise SystemExit("FAIL simulation: exit %d (%s)" % (status, log_file))
    signals, samples = read_samples(sample_file)
    missing = CONTROL_OUTPUTS - {name for names in signals.values() for name in names}
    if missing:
        raise SystemExit("FAIL %s: no samples of %s" % (sample_file, ", ".join(sorted(missing))))

    # every control output known in every cycle, and seen at both levels so that the run is not idle
    failed = 0
    for clock, names in signals.items():
        for name in names:
            qualifier = QUALIFIERS.get(name)
            checked = [(cycle, sample[name]) for cycle, sample in enumerate(samples[clock], 1)
                       if qualifier is None or sample[qualifier] == "1"]
            unknown = [(cycle, value) for cycle, value in checked if value not in "01"]
            levels = {value for _, value in checked} & {"0", "1"}
            ok = bool(checked) and not unknown and levels == {"0", "1"}
            detail = "%d of %d %s cycles checked%s, %d unknown" % (
                len(checked), len(samples[clock]), clock, " (with %s high)" % qualifier if qualifier else "",
                len(unknown))
            if unknown:
                detail += ", first in cycle %d (%s)" % unknown[0]
            if levels != {"0", "1"}:
                detail += ", never %s" % " or ".join(sorted({"0", "1"} - levels))
            print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
            failed += not ok
    print("%d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
