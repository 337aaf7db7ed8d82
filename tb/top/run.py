#!/usr/bin/env python3
# =============================================================================
# run.py : one top-level case, stimulus to verdict
# =============================================================================

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from olr import stimulus, top  # noqa: E402

HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 1, 10])
CONFIGURATION_PS = 150_000_000   # after the control port's quiet time


# -----------------------------------------------------------------------------
# Host side
# -----------------------------------------------------------------------------
def host_requests(case):
    """Frames the host sends, with their times, and the problems met building them."""
    requests, problems = [], []
    try:
        packets = top.unit("packets", "ping_request", "arp_request", "DEVICE_MAC", "DEVICE_IP")
    except top.ModelMissing as error:
        return [], [str(error)]
    for name, words in case.settings.items():
        if name == "ping":
            for number, second in enumerate(words):
                frame = packets.ping_request(HOST_MAC, HOST_IP, packets.DEVICE_MAC,
                                             packets.DEVICE_IP, 0x4F4C, number,
                                             bytes(range(32)))
                requests.append((stimulus.time_ps(float(second)), frame))
        elif name == "arp":
            for second in words:
                requests.append((stimulus.time_ps(float(second)),
                                 packets.arp_request(HOST_MAC, HOST_IP, packets.DEVICE_IP)))
    configuration = {k: v for k, v in case.settings.items()
                     if k not in ("ping", "arp", "configuration")}
    if case.reads:
        if configuration:
            problems.append("control port reads go only with a case that configures nothing")
        else:
            requests += read_requests(case)
    if configuration and case.settings.get("configuration") != ["bus"]:
        try:
            requests += top.configuration_frames(configuration, HOST_MAC, HOST_IP,
                                                 CONFIGURATION_PS)
        except (top.ModelMissing, ValueError) as error:
            problems.append("configuration %s cannot be sent: %s"
                            % (" ".join(sorted(configuration)), error))
    requests.sort(key=lambda item: item[0])
    return requests, problems


READ_SPACING_PS = 80_000_000     # one request outstanding, MAX_OPS reads take about 50 us


def read_requests(case):
    """Session open after the quiet time, then the case's reads in numbered requests."""
    control = top.unit("control", "open_message", "request_message", "OP_READ", "MAX_OPS")
    packets = top.unit("packets", "udp_frame", "DEVICE_MAC", "DEVICE_IP", "CONTROL_PORT")

    def frame(payload):
        return packets.udp_frame(packets.DEVICE_MAC, HOST_MAC, HOST_IP, packets.DEVICE_IP,
                                 top.HOST_PORT, packets.CONTROL_PORT, payload)

    addresses = [address + n for address, count, _, _ in case.reads for n in range(count)]
    frames = [(CONFIGURATION_PS, frame(control.open_message(top.SESSION)))]
    for sequence, first in enumerate(range(0, len(addresses), control.MAX_OPS), 1):
        ops = [(control.OP_READ, address, 0)
               for address in addresses[first:first + control.MAX_OPS]]
        frames.append((CONFIGURATION_PS + sequence * READ_SPACING_PS,
                       frame(control.request_message(top.SESSION, sequence, ops))))
    return frames


def bus_configuration(case):
    """The host configuration as register bus writes instead of control requests.
    The production-second build keeps the control port quiet for 4 s after power-up,
    longer than a full-length run, so those runs set the device up this way."""
    settings = {k: v for k, v in case.settings.items()
                if k not in ("ping", "arp", "configuration")}
    setup, arms = top.configuration_ops(settings)
    setup = [(0x2005, int.from_bytes(HOST_MAC[:2], "big")),
             (0x2006, int.from_bytes(HOST_MAC[2:], "big")),
             (0x2007, int.from_bytes(HOST_IP, "big"))] + setup
    at = (CONFIGURATION_PS - stimulus.FIRST_PPS_PS) / stimulus.SECOND_PS
    case.registers += [(at, "bus", "w", address, data, 0) for address, data in setup]
    case.registers += [(top.CONFIGURATION_ARM_S, "bus", "w", address, data, 0)
                       for address, data in arms]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--directory", required=True)
    parser.add_argument("--timeout", type=float, default=900.0)
    parser.add_argument("--coverage", help="coverage data file to write")
    parser.add_argument("--seed", type=int,
                        help="seed of the values that a build with --x-initial unique gives "
                             "every variable without a reset or declared value")
    args = parser.parse_args()

    # Seed 0 would let the simulator draw one of its own
    if args.seed is not None and args.seed < 1:
        parser.error("--seed must be 1 or more")

    case = stimulus.parse_case(args.case)
    stimulus.use_second(case.second_samples)
    if case.settings.get("configuration") == ["bus"]:
        bus_configuration(case)
    os.makedirs(args.directory, exist_ok=True)
    for stale in ("events.log", "phy_out.txt", "setup.txt"):
        path = os.path.join(args.directory, stale)
        if os.path.exists(path):
            os.remove(path)
    stimulus.write_case(case, args.directory)

    requests, problems = host_requests(case)
    with open(os.path.join(args.directory, "phy_in.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in stimulus.phy_lines(case, requests)))
    with open(os.path.join(args.directory, "setup.txt"), "w") as handle:
        handle.write("".join(problem + "\n" for problem in problems))

    command = [args.simulator, "+case=%s" % args.directory]
    if args.coverage:
        command.append("+verilator+coverage+file+%s" % args.coverage)
    if args.seed is not None:
        command += ["+verilator+seed+%d" % args.seed, "+verilator+rand+reset+2"]
    with open(os.path.join(args.directory, "simulation.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out after %.0f s" % args.timeout
    with open(os.path.join(args.directory, "setup.txt"), "a") as handle:
        if code != 0:
            handle.write("simulator ended with %s\n" % code)

    return subprocess.call([sys.executable, os.path.join(HERE, "compare.py"), args.directory])


if __name__ == "__main__":
    sys.exit(main())
