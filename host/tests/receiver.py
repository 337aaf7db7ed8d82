# =============================================================================
# receiver.py : control engine and flash block for the host tests
# =============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from olr import control, flash  # noqa: E402

SYSTEM_ID_VALUE = 0x4F4C5231


class Killed(Exception):
    """The host program stops here, as a killed process would."""


class Receiver:
    """Session rules of the model and the flash block of the interface document,
    with a busy time per command. A program listed in weak leaves one byte of its
    page erased, as a cell that fails to program does."""

    ERASE_TIME   = 0.150
    PROGRAM_TIME = 0.0007
    READ_TIME    = 0.0001
    QUIET_TIME   = 4.0
    REBOOT_DELAY = 0.001

    def __init__(self, golden, jump, update=b""):
        self.memory = bytearray(b"\xff" * flash.FLASH_BYTES)
        self.memory[0:len(update)] = update
        self.memory[flash.GOLDEN_BASE:flash.GOLDEN_BASE + len(golden)] = golden
        self.memory[flash.JUMP_BASE:flash.JUMP_BASE + len(jump)] = jump
        self.device = control.Device(self.bus)
        self.device.quiet = False
        self.now = 0.0
        self.quiet_until = 0.0
        self.busy_until = 0.0
        self.address = 0
        self.page = bytearray(b"\xff" * flash.PAGE_BYTES)
        self.unlocked = False
        self.reboot_at = None
        self.operations = []
        self.programs = 0
        self.weak = set()

    def golden_region(self):
        return bytes(self.memory[flash.GOLDEN_BASE:flash.GOLDEN_END])

    def jump_sector(self):
        return bytes(self.memory[flash.JUMP_SECTOR:])

    def handle(self, payload, now):
        self.now = now
        if self.reboot_at is not None and now >= self.reboot_at:
            return None
        if self.device.quiet and now >= self.quiet_until:
            self.device.quiet = False
        return self.device.handle(payload)

    def ctrl_reset(self, now):
        self.device.reset()
        self.quiet_until = now + self.QUIET_TIME
        self.unlocked = False
        self.address = 0

    # -------------------------------------------------------------------------
    # Register bus
    # -------------------------------------------------------------------------
    def bus(self, write, address, data):
        if address == 0x0000 and not write:
            return False, SYSTEM_ID_VALUE
        if address == 0x2014:
            if write:
                if data != control.REBOOT_KEY:
                    return True, 0
                self.device.rebooting = True
                self.reboot_at = self.now + self.REBOOT_DELAY
            return False, int(self.device.rebooting)
        if address >> 12 == 0x3:
            return self.flash_access(write, address & 0xFFF, data)
        return True, 0

    def flash_access(self, write, offset, data):
        busy = self.now < self.busy_until
        if offset >> 6 == 0x4:
            if busy:
                return True, 0
            k = 4 * (offset & 63)
            if write:
                self.page[k:k + 4] = data.to_bytes(4, "big")
                return False, 0
            return False, int.from_bytes(self.page[k:k + 4], "big")
        if offset == 0x000:
            if not write:
                return False, 0
            op = data >> 28
            if busy or not flash.command_allowed(op, self.address, self.unlocked):
                return True, 0
            self.command(op)
            return False, 0
        if offset == 0x001:
            if write:
                if busy:
                    return True, 0
                self.address = data & 0xFFFFFF
            return False, self.address
        if offset == 0x002:
            return write, int(busy)
        if offset == 0x003:
            if write:
                self.unlocked = data == control.UNLOCK_KEY
            return False, int(self.unlocked)
        return True, 0

    def command(self, op):
        page = self.address & ~0xFF
        if op == flash.OP_READ_PAGE:
            self.page[:] = self.memory[page:page + flash.PAGE_BYTES]
            self.busy_until = self.now + self.READ_TIME
        elif op == flash.OP_PROGRAM_PAGE:
            self.programs += 1
            data = bytearray(self.page)
            if self.programs in self.weak:
                data[0x10] = 0xFF
            for k in range(flash.PAGE_BYTES):
                self.memory[page + k] &= data[k]
            self.operations.append(("program", page))
            self.busy_until = self.now + self.PROGRAM_TIME
        elif op == flash.OP_ERASE_SECTOR:
            base = self.address & ~0xFFFF
            self.memory[base:base + flash.SECTOR_BYTES] = b"\xff" * flash.SECTOR_BYTES
            self.operations.append(("erase", base))
            self.busy_until = self.now + self.ERASE_TIME


class Link:
    """Datagrams between the host program and the receiver on a simulated clock. The
    numbers in lose_requests and lose_replies count datagrams from 1; kill_at stops
    the program right after that request has left; reset_at resets ctrl just before
    that request arrives."""

    LATENCY = 0.0002

    def __init__(self, receiver):
        self.receiver = receiver
        self.now = 0.0
        self.replies = []
        self.sent = 0
        self.answered = 0
        self.lose_requests = set()
        self.lose_replies = set()
        self.kill_at = None
        self.reset_at = set()
        self.program_replies = []

    def send(self, payload):
        self.sent += 1
        index = self.sent
        if index in self.reset_at:
            self.receiver.ctrl_reset(self.now)
        if index not in self.lose_requests:
            programs = self.receiver.programs
            reply = self.receiver.handle(payload, self.now + self.LATENCY)
            if reply is not None:
                self.answered += 1
                if self.receiver.programs != programs:
                    self.program_replies.append(self.answered)
                if self.answered not in self.lose_replies:
                    self.replies.append((self.now + 2 * self.LATENCY, reply))
        if index == self.kill_at:
            raise Killed("killed after request %d" % index)

    def receive(self, timeout):
        if self.replies and self.replies[0][0] <= self.now + timeout:
            at, payload = self.replies.pop(0)
            self.now = max(self.now, at)
            return payload
        self.now += timeout
        return None

    def pause(self, seconds):
        self.now += seconds

    def clock(self):
        return self.now
