#!/usr/bin/env python3
# =============================================================================
# rehearse.py : model side of a full-length case, without simulation
# =============================================================================

import argparse
import json
import os
import resource
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import run as runner  # noqa: E402
from olr import stimulus, stream, top  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Run the streamed model over a whole case, with the event log of a "
                    "short run of the same settings standing in for the simulation. Only "
                    "the model's time and memory mean anything, nothing is compared.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--short", required=True, help="run directory of the short case")
    parser.add_argument("--directory", required=True)
    parser.add_argument("--start", default="1000,8192", help="first period, second,index")
    args = parser.parse_args()

    began = time.time()
    case = stimulus.parse_case(args.case)
    stimulus.use_second(case.second_samples)
    if case.settings.get("configuration") == ["bus"]:
        runner.bus_configuration(case)
    os.makedirs(args.directory, exist_ok=True)
    stimulus.write_case(case, args.directory)
    with open(os.path.join(args.directory, "plan.json")) as handle:
        plan = json.load(handle)
    stimulus_s = time.time() - began

    # the short run's log up to its end, the arms and epochs after it, and the end
    lines = []
    with open(os.path.join(args.short, "events.log")) as handle:
        lines = [line for line in handle if line.split()[1] != "end"]
    with open(os.path.join(args.directory, "schedule.txt")) as handle:
        for line in handle:
            words = line.split()
            at = int(words[0])
            if words[1] == "access" and at >= stimulus.time_ps(0.03):
                lines.append("%d access %s %s %s %s ack 1 cycles 3 error 0 data 00000000\n"
                             % (at + 1, words[2], words[3], words[4], words[5]))
            elif words[1] == "pps" and at >= stimulus.time_ps(0.5):
                lines.append("%d pps %s 1\n" % (at, words[2]))
    lines.append("%d end\n" % stimulus.time_ps(case.seconds))
    lines.sort(key=lambda line: int(line.split()[0]))
    with open(os.path.join(args.directory, "events.log"), "w") as handle:
        handle.writelines(lines)
    for k in range(stimulus.CONVERTERS):
        shutil.copy(os.path.join(args.short, "converter%d.log" % k), args.directory)

    began = time.time()
    run = top.Run(args.directory)
    start = tuple(int(word) for word in args.start.split(","))
    instants = stream.expected_instants(run, start)
    reports, _ = top.expected_reports(run, instants, start)
    model_s = time.time() - began
    valid = int(((instants.invalid == 0)).sum())
    print("stimulus and plan  %.1f s" % stimulus_s)
    print("streamed model     %.1f s for %d instants (%d with every slot valid), %d reports, "
          "%d records" % (model_s, len(instants), valid, len(reports), len(run.records)))
    print("peak memory        %.0f MB" % (resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e3))
    print("plan samples       %d per converter" % plan["run_samples"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
