#!/usr/bin/env python3
# =============================================================================
# flash_update.py : receiver flash update and return to golden
# =============================================================================

import argparse
import functools
import os
import select
import socket
import struct
import sys
import time

# -----------------------------------------------------------------------------
# Flash map and registers
# -----------------------------------------------------------------------------
SECTOR_BYTES    = 1 << 16
PAGE_BYTES      = 256
UPDATE_END      = 0x800000       # golden region and jump sector from here up
ERASED_PAGE     = b"\xff" * PAGE_BYTES
PREAMBLE        = bytes.fromhex("ffffbdb3")
PREAMBLE_WINDOW = 1024

SYSTEM_ID       = 0x0000
SYSTEM_ID_VALUE = 0x4F4C5231
NETWORK_REBOOT  = 0x2014
REBOOT_KEY      = 0x5245424F
FLASH_COMMAND   = 0x3000
FLASH_ADDRESS   = 0x3001
FLASH_STATUS    = 0x3002
FLASH_UNLOCK    = 0x3003
FLASH_PAGE      = 0x3100

COMMAND_READ    = 1 << 28
COMMAND_PROGRAM = 2 << 28
COMMAND_ERASE   = 3 << 28

# -----------------------------------------------------------------------------
# Control messages
# -----------------------------------------------------------------------------
MAGIC   = 0x4F43
VERSION = 1
OPEN    = 0x01
REQUEST = 0x02
REPLY   = 0x80
READ    = 0x01
WRITE   = 0x02
MAX_OPS = 118

STATUS_OK            = 0
STATUS_NO_SESSION    = 2
STATUS_OTHER_SESSION = 3
STATUS_NOT_READY     = 6
STATUS_OLD_SESSION   = 7
STATUS_REBOOTING     = 8

STATUS_NAMES = {0: "done", 2: "no session", 3: "other session", 4: "stale", 5: "malformed",
                6: "not ready", 7: "old session", 8: "rebooting"}
RESULT_NAMES = {1: "bus error or time-out", 2: "unknown code", 3: "not run"}


class UpdateError(Exception):
    pass


class RegionError(UpdateError):
    pass


class SessionLost(Exception):
    """The device answered no session or other session: the outstanding request may
    or may not have run."""


def message(kind, session, sequence, ops=()):
    head = struct.pack(">HBBIIHBB", MAGIC, VERSION, kind, session, sequence, len(ops), 0, 0)
    return head + b"".join(struct.pack(">BBHII", op, 0, address, data, 0)
                           for op, address, data in ops)


def parse(payload):
    if len(payload) < 16:
        return None
    magic, version, kind, session, sequence, count, status, _ = struct.unpack(
        ">HBBIIHBB", payload[:16])
    if magic != MAGIC or version != VERSION or len(payload) < 16 + 12 * count:
        return None
    results = [struct.unpack(">II", payload[20 + 12 * k:28 + 12 * k]) for k in range(count)]
    return kind, session, sequence, status, results


# -----------------------------------------------------------------------------
# Transport
# -----------------------------------------------------------------------------
class UdpTransport:
    def __init__(self, device, port, bind_port=0):
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", bind_port))
        self.socket.connect((device, port))

    def send(self, payload):
        self.socket.send(payload)

    def receive(self, timeout):
        ready, _, _ = select.select([self.socket], [], [], max(timeout, 0.0))
        if not ready:
            return None
        # A port-unreachable answer to an earlier datagram surfaces here
        try:
            return self.socket.recv(2048)
        except ConnectionRefusedError:
            return None

    def pause(self, seconds):
        time.sleep(seconds)

    def clock(self):
        return time.monotonic()


# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
def next_session(path):
    """A session number newer than every one this host used before. The number is
    stored before the open leaves, so a run that is killed never hands its number on."""
    try:
        with open(path) as handle:
            last = int(handle.read().split()[0], 0)
    except FileNotFoundError:
        last = int(time.time())
    except (ValueError, IndexError):
        raise UpdateError("%s does not hold a session number" % path)
    number = (last + 1) & 0xFFFFFFFF or 1
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write("%d\n" % number)
        handle.flush()
        os.fsync(handle.fileno())
    os.replace(temporary, path)
    return number


class Session:
    def __init__(self, transport, counter, timeout, attempts, quiet_wait, open_pause, say):
        self.transport = transport
        self.counter = counter
        self.timeout = timeout
        self.attempts = attempts
        self.quiet_wait = quiet_wait
        self.open_pause = open_pause
        self.say = say
        self.number = 0
        self.sequence = 0
        self.retransmissions = 0
        self.ignored = 0

    # One datagram out, the answer that matches it back. The same bytes are sent
    # again after each time-out, so the device either runs the request once or
    # replays its stored answer.
    def exchange(self, payload, kind, sequence=None):
        number = struct.unpack(">I", payload[4:8])[0]
        for attempt in range(self.attempts):
            if attempt:
                self.retransmissions += 1
            self.transport.send(payload)
            deadline = self.transport.clock() + self.timeout
            while self.transport.clock() < deadline:
                reply = self.transport.receive(deadline - self.transport.clock())
                if reply is None:
                    continue
                fields = parse(reply)
                if (fields is None or fields[0] != kind | REPLY or fields[1] != number
                        or (sequence is not None and fields[2] != sequence)):
                    self.ignored += 1
                    continue
                return fields
        raise UpdateError("no answer from the device after %d attempts" % self.attempts)

    def open(self):
        number = next_session(self.counter)
        payload = message(OPEN, number, 0)
        waited = 0.0
        while True:
            _, _, last, status, _ = self.exchange(payload, OPEN)
            if status == STATUS_OK:
                self.number, self.sequence = number, last
                self.say("session %d open" % number)
                return
            if status == STATUS_NOT_READY and waited < self.quiet_wait:
                self.transport.pause(self.open_pause)
                waited += self.open_pause
                continue
            if status == STATUS_OLD_SESSION:
                raise UpdateError("the device holds a session newer than %d; raise the number "
                                  "in %s" % (number, self.counter))
            raise UpdateError("open of session %d refused: %s"
                              % (number, STATUS_NAMES.get(status, status)))

    def request(self, ops):
        sequence = (self.sequence + 1) & 0xFFFFFFFF
        payload = message(REQUEST, self.number, sequence, ops)
        _, _, _, status, results = self.exchange(payload, REQUEST, sequence)
        if status == STATUS_OK:
            self.sequence = sequence
            return results
        if status in (STATUS_NO_SESSION, STATUS_OTHER_SESSION):
            raise SessionLost("request %d of session %d answered %s"
                              % (sequence, self.number, STATUS_NAMES[status]))
        raise UpdateError("request %d refused: %s"
                          % (sequence, STATUS_NAMES.get(status, status)))


# -----------------------------------------------------------------------------
# Flash access
# -----------------------------------------------------------------------------
class Flash:
    def __init__(self, session, poll, busy_limit):
        self.session = session
        self.poll = poll
        self.busy_limit = busy_limit
        self.erases = 0
        self.programs = 0
        self.reads = 0

    # Every erase and program passes here, so nothing reaches the golden region or
    # the jump sector whatever the caller computed.
    @staticmethod
    def guard(address, length):
        if address < 0 or address % length or address + length > UPDATE_END:
            raise RegionError("0x%06x to 0x%06x is outside the update region 0x000000 to "
                              "0x%06x" % (address, address + length - 1, UPDATE_END - 1))

    def run(self, ops):
        if any(op == WRITE and address == FLASH_UNLOCK for op, address, _ in ops):
            raise RegionError("the flash unlock register is never written")
        results = self.session.request(ops)
        for (op, address, _), (_, result) in zip(ops, results):
            if result:
                raise UpdateError("%s of register 0x%04x failed: %s"
                                  % ("write" if op == WRITE else "read", address,
                                     RESULT_NAMES.get(result, result)))
        return results

    def idle(self):
        start = self.session.transport.clock()
        while True:
            (status, _), = self.run([(READ, FLASH_STATUS, 0)])
            if not status & 1:
                return
            if self.session.transport.clock() - start > self.busy_limit:
                raise UpdateError("flash busy for more than %g s" % self.busy_limit)
            self.session.transport.pause(self.poll)

    def erase(self, address):
        self.guard(address, SECTOR_BYTES)
        self.idle()
        self.run([(WRITE, FLASH_ADDRESS, address), (WRITE, FLASH_COMMAND, COMMAND_ERASE)])
        self.erases += 1

    def program(self, address, data):
        self.guard(address, PAGE_BYTES)
        self.idle()
        words = struct.unpack(">64I", data)
        self.run([(WRITE, FLASH_ADDRESS, address)]
                 + [(WRITE, FLASH_PAGE + k, word) for k, word in enumerate(words)]
                 + [(WRITE, FLASH_COMMAND, COMMAND_PROGRAM)])
        self.programs += 1

    def read(self, address):
        self.idle()
        self.run([(WRITE, FLASH_ADDRESS, address), (WRITE, FLASH_COMMAND, COMMAND_READ)])
        self.idle()
        results = self.run([(READ, FLASH_PAGE + k, 0) for k in range(PAGE_BYTES // 4)])
        self.reads += 1
        return struct.pack(">64I", *(data for data, _ in results))


# -----------------------------------------------------------------------------
# Update and return to golden
# -----------------------------------------------------------------------------
def load_image(path):
    """The image as bytes, refused before anything is sent when it is no bitstream or
    would reach the golden region."""
    with open(path, "rb") as handle:
        image = handle.read()
    if not image:
        raise UpdateError("%s is empty" % path)
    if len(image) > UPDATE_END:
        raise RegionError("%s holds %d bytes and would reach the golden region at 0x%06x; "
                          "nothing was sent" % (path, len(image), UPDATE_END))
    if PREAMBLE not in image[:PREAMBLE_WINDOW]:
        raise UpdateError("%s has no bitstream preamble in its first %d bytes; nothing was sent"
                          % (path, PREAMBLE_WINDOW))
    return image


def pages_of(image):
    padded = image + b"\xff" * (-len(image) % PAGE_BYTES)
    return [(k, padded[k:k + PAGE_BYTES]) for k in range(0, len(padded), PAGE_BYTES)]


def sector_of(address):
    return address - address % SECTOR_BYTES


def program_sector(flash, pages, sector):
    flash.erase(sector)
    for address, data in pages:
        if sector_of(address) == sector and data != ERASED_PAGE:
            flash.program(address, data)


def write_image(flash, image, repairs, say):
    pages = pages_of(image)
    sectors = sorted({sector_of(address) for address, _ in pages})
    for sector in sectors:
        program_sector(flash, pages, sector)
    say("erased %d sectors, programmed %d pages" % (len(sectors), flash.programs))

    # A page that reads back wrong is never programmed over: its sector is erased
    # and programmed again, and only that sector is read back again.
    checked = pages
    for repair in range(repairs + 1):
        wrong = [address for address, data in checked if flash.read(address) != data]
        if not wrong:
            say("read back %d pages, all equal to the image" % len(checked))
            return
        if repair == repairs:
            raise UpdateError("pages %s still differ from the image after %d repairs"
                              % (", ".join("0x%06x" % a for a in wrong), repairs))
        again = sorted({sector_of(address) for address in wrong})
        say("pages %s differ from the image; sectors %s programmed again"
            % (", ".join("0x%06x" % a for a in wrong), ", ".join("0x%06x" % s for s in again)))
        for sector in again:
            program_sector(flash, pages, sector)
        checked = [(a, d) for a, d in pages if sector_of(a) in again]


def erase_start(flash, repairs, say):
    for _ in range(repairs + 1):
        flash.erase(0)
        if flash.read(0) == ERASED_PAGE:
            say("update image erased at 0x000000")
            return
    raise UpdateError("page 0x000000 does not read back erased")


def identify(flash):
    (identity, _), = flash.run([(READ, SYSTEM_ID, 0)])
    if identity != SYSTEM_ID_VALUE:
        raise UpdateError("system ID 0x%08x is not the receiver's 0x%08x"
                          % (identity, SYSTEM_ID_VALUE))


def reboot(session, say):
    """True when the device confirmed the reboot."""
    try:
        session.request([(WRITE, NETWORK_REBOOT, REBOOT_KEY)])
    except (SessionLost, UpdateError) as error:
        say("reboot not confirmed (%s); the device may already be loading" % error)
        return False
    say("reboot accepted, PROGRAMN follows the answer")
    return True


def apply(transport, step, options, say):
    """Run step(flash) in a session of its own. An answer of no session or other
    session leaves the last request's outcome unknown, so the step starts again from
    its erase in a new session."""
    for attempt in range(options.restarts + 1):
        session = Session(transport, options.session_file, options.timeout, options.attempts,
                          options.quiet_wait, options.open_pause, say)
        session.open()
        flash = Flash(session, options.poll, options.busy_limit)
        try:
            identify(flash)
            step(flash)
            say("%d retransmissions, %d answers ignored"
                % (session.retransmissions, session.ignored))
            return session
        except SessionLost as lost:
            say("%s; starting again from the erase" % lost)
    raise UpdateError("session lost %d times" % (options.restarts + 1))


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def arguments(argv):
    parser = argparse.ArgumentParser(
        prog="flash_update.py",
        description="Write a bitstream to the receiver's update region and reboot, or "
                    "erase the update image so that the golden image loads.")
    parser.add_argument("device", help="IP address of the receiver")
    parser.add_argument("image", nargs="?", help="bitstream for the update region")
    parser.add_argument("--golden", action="store_true",
                        help="erase the start of the update image and reboot into golden")
    parser.add_argument("--port", type=int, default=5001, help="control port")
    parser.add_argument("--bind-port", type=int, default=0, help="local UDP port")
    parser.add_argument("--no-reboot", action="store_true", help="leave the device running")
    parser.add_argument("--session-file", default=os.path.expanduser("~/.olr_flash_session"),
                        help="last session number of this host")
    parser.add_argument("--timeout", type=float, default=0.25,
                        help="wait for an answer before sending again, s")
    parser.add_argument("--attempts", type=int, default=8, help="sends of one datagram")
    parser.add_argument("--poll", type=float, default=0.002, help="flash busy poll, s")
    parser.add_argument("--busy-limit", type=float, default=5.0,
                        help="longest flash command, s")
    parser.add_argument("--quiet-wait", type=float, default=10.0,
                        help="longest wait for the quiet time after a reset, s")
    parser.add_argument("--open-pause", type=float, default=0.5,
                        help="pause between opens during the quiet time, s")
    parser.add_argument("--restarts", type=int, default=3,
                        help="new sessions after a lost one before giving up")
    parser.add_argument("--repairs", type=int, default=2,
                        help="erases of a sector that reads back wrong")
    options = parser.parse_args(argv)
    if options.golden == bool(options.image):
        parser.error("give either an image or --golden")
    return options


def main(argv=None, transport=None, say=None):
    """Exit status 0 when done and the reboot was confirmed (or not asked for), 3 when
    the image is verified but the reboot was not confirmed, 1 on an error."""
    options = arguments(argv)
    say = say or (lambda text: print("flash_update: " + text, flush=True))
    try:
        if options.golden:
            step = functools.partial(erase_start, repairs=options.repairs, say=say)
        else:
            image = load_image(options.image)
            step = functools.partial(write_image, image=image, repairs=options.repairs, say=say)
        transport = transport or UdpTransport(options.device, options.port, options.bind_port)
        session = apply(transport, step, options, say)
        if options.no_reboot:
            return 0
        return 0 if reboot(session, say) else 3
    except (UpdateError, OSError) as error:
        print("flash_update: error: %s" % error, file=sys.stderr, flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
