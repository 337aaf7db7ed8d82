# =============================================================================
# test_flash_update.py : update program against the receiver model
# =============================================================================

import os
import signal
import socket
import subprocess
import sys
import threading
import time

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))

import flash_update  # noqa: E402
from receiver import Killed, Link, Receiver  # noqa: E402
from olr import control, flash  # noqa: E402

PROGRAM = os.path.join(HERE, "..", "flash_update.py")
GOLDEN = flash.stand_in(3000, 10)
UPDATE = flash.stand_in(1100, 20)
OLD_UPDATE = flash.stand_in(1500, 11)
JUMP = flash.jump_block(flash.GOLDEN_BASE)


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def station():
    return Receiver(GOLDEN, JUMP, OLD_UPDATE)


def run(link, image_path, tmp_path, *extra):
    argv = ["192.0.2.1", str(image_path), "--session-file", str(tmp_path / "session")] + list(extra)
    lines = []
    status = flash_update.main(argv, transport=link, say=lines.append)
    return status, lines


def image_file(tmp_path, image=UPDATE, name="update.bit"):
    path = tmp_path / name
    path.write_bytes(image)
    return path


def faults(receiver, image, golden_region, jump_sector):
    return flash.update_faults(receiver.memory, image, golden_region, jump_sector,
                               receiver.operations)


def clean_run(tmp_path, image=UPDATE, **link_settings):
    receiver = station()
    golden_region, jump_sector = receiver.golden_region(), receiver.jump_sector()
    link = Link(receiver)
    for name, value in link_settings.items():
        setattr(link, name, value)
    status, lines = run(link, image_file(tmp_path, image), tmp_path)
    return status, lines, receiver, faults(receiver, image, golden_region, jump_sector), link


# -----------------------------------------------------------------------------
# Normal update
# -----------------------------------------------------------------------------
def test_update_verified_and_rebooted(tmp_path):
    status, lines, receiver, found, link = clean_run(tmp_path)
    assert status == 0, lines
    assert found == []
    assert receiver.device.rebooting
    assert [kind for kind, _ in receiver.operations].count("program") == 4
    assert any("all equal to the image" in line for line in lines)


def test_update_over_two_sectors(tmp_path):
    image = flash.stand_in(flash.SECTOR_BYTES + 700, 21)
    status, lines, receiver, found, _ = clean_run(tmp_path, image)
    assert status == 0, lines
    assert found == []
    assert [a for kind, a in receiver.operations if kind == "erase"] == [0, flash.SECTOR_BYTES]


def test_session_numbers_only_increase(tmp_path):
    (tmp_path / "session").write_text("41\n")
    receiver = station()
    for expected in (42, 43):
        receiver.device.rebooting = False
        receiver.reboot_at = None
        status, lines = run(Link(receiver), image_file(tmp_path), tmp_path)
        assert status == 0, lines
        assert receiver.device.session == expected
    assert (tmp_path / "session").read_text() == "43\n"


def test_golden_fallback_erases_update_start(tmp_path):
    receiver = station()
    golden_region, jump_sector = receiver.golden_region(), receiver.jump_sector()
    lines = []
    status = flash_update.main(["192.0.2.1", "--golden", "--session-file",
                                str(tmp_path / "session")], transport=Link(receiver),
                               say=lines.append)
    assert status == 0, lines
    assert receiver.memory[0:flash.SECTOR_BYTES] == b"\xff" * flash.SECTOR_BYTES
    assert receiver.golden_region() == golden_region and receiver.jump_sector() == jump_sector
    assert receiver.device.rebooting


# -----------------------------------------------------------------------------
# Golden region and jump sector
# -----------------------------------------------------------------------------
def test_oversize_image_refused_with_nothing_sent(tmp_path, capsys):
    big = UPDATE + b"\x00" * (flash.UPDATE_END - len(UPDATE) + 1)
    link = Link(station())
    status, _ = run(link, image_file(tmp_path, big), tmp_path)
    assert status == 1
    assert "golden region" in capsys.readouterr().err
    assert link.sent == 0
    assert not (tmp_path / "session").exists()


def test_no_bitstream_refused_with_nothing_sent(tmp_path, capsys):
    link = Link(station())
    status, _ = run(link, image_file(tmp_path, b"\x00" * 2000), tmp_path)
    assert status == 1
    assert "preamble" in capsys.readouterr().err
    assert link.sent == 0


@pytest.mark.parametrize("call", [
    lambda f: f.erase(flash.GOLDEN_BASE),
    lambda f: f.erase(flash.JUMP_SECTOR),
    lambda f: f.program(flash.JUMP_BASE, b"\x00" * 256),
    lambda f: f.program(flash.GOLDEN_BASE - 128, b"\x00" * 256),
    lambda f: f.run([(flash_update.WRITE, flash_update.FLASH_UNLOCK, control.UNLOCK_KEY)]),
])
def test_protected_commands_never_leave(call):
    link = Link(station())

    class Opened:
        transport = link

        def request(self, ops):
            raise AssertionError("a protected command was sent")

    with pytest.raises(flash_update.RegionError):
        call(flash_update.Flash(Opened(), 0.002, 5.0))
    assert link.sent == 0


# -----------------------------------------------------------------------------
# Lost datagrams, killed runs and resets
# -----------------------------------------------------------------------------
def datagram_count(tmp_path):
    _, _, _, _, link = clean_run(tmp_path)
    return link.sent


def test_every_request_lost_once(tmp_path):
    for index in range(1, datagram_count(tmp_path) + 1):
        status, lines, _, found, link = clean_run(tmp_path, lose_requests={index})
        assert status == 0 and found == [], (index, lines, found)


# The answer to the reboot cannot be replayed once PROGRAMN has fallen, so the last
# answer is left out here
def test_every_reply_lost_once(tmp_path):
    _, _, _, _, link = clean_run(tmp_path)
    for index in range(1, link.answered):
        status, lines, _, found, _ = clean_run(tmp_path, lose_replies={index})
        assert status == 0 and found == [], (index, lines, found)


def test_killed_anywhere_and_run_again(tmp_path):
    for index in range(1, datagram_count(tmp_path)):
        receiver = station()
        golden_region, jump_sector = receiver.golden_region(), receiver.jump_sector()
        link = Link(receiver)
        link.kill_at = index
        with pytest.raises(Killed):
            run(link, image_file(tmp_path), tmp_path)
        link.kill_at = None
        status, lines = run(link, image_file(tmp_path), tmp_path)
        assert status == 0, (index, lines)
        assert faults(receiver, UPDATE, golden_region, jump_sector) == [], index


def test_ctrl_reset_during_update(tmp_path):
    for index in (5, 20, 33, 47):
        status, lines, receiver, found, _ = clean_run(tmp_path, reset_at={index})
        assert status == 0 and found == [], (index, lines, found)
        assert any("starting again from the erase" in line for line in lines)


def test_weak_program_repaired(tmp_path):
    receiver = station()
    receiver.weak = {3}
    golden_region, jump_sector = receiver.golden_region(), receiver.jump_sector()
    status, lines = run(Link(receiver), image_file(tmp_path), tmp_path)
    assert status == 0, lines
    assert faults(receiver, UPDATE, golden_region, jump_sector) == []
    assert [kind for kind, _ in receiver.operations].count("erase") == 2


def test_reboot_answer_lost_for_good(tmp_path):
    _, _, _, _, link = clean_run(tmp_path)
    reboot_reply = link.answered
    status, lines, _, found, _ = clean_run(
        tmp_path, lose_replies=set(range(reboot_reply, reboot_reply + 20)))
    assert status == 3 and found == [], lines
    assert any("reboot not confirmed" in line for line in lines)


# -----------------------------------------------------------------------------
# Planted faults: each check above must fail on them
# -----------------------------------------------------------------------------
def test_check_fails_on_skipped_compare(tmp_path, monkeypatch):
    monkeypatch.setattr(flash_update.Flash, "read",
                        lambda self, address: dict(flash_update.pages_of(UPDATE))[address])
    receiver = station()
    receiver.weak = {3}
    golden_region, jump_sector = receiver.golden_region(), receiver.jump_sector()
    status, lines = run(Link(receiver), image_file(tmp_path), tmp_path)
    assert status == 0
    assert any("update region differs" in f
               for f in faults(receiver, UPDATE, golden_region, jump_sector))


def test_check_fails_on_new_sequence_for_a_resend(tmp_path, monkeypatch):
    original = flash_update.Session.exchange

    def resend_as_new(self, payload, kind, sequence=None):
        if kind != flash_update.REQUEST:
            return original(self, payload, kind, sequence)
        self.attempts, attempts = 1, self.attempts
        try:
            for _ in range(attempts):
                try:
                    return original(self, payload, kind, sequence)
                except flash_update.UpdateError:
                    self.sequence = sequence
                    sequence = (sequence + 1) & 0xFFFFFFFF
                    payload = payload[:8] + sequence.to_bytes(4, "big") + payload[12:]
            raise flash_update.UpdateError("no answer")
        finally:
            self.attempts = attempts

    monkeypatch.setattr(flash_update.Session, "exchange", resend_as_new)
    _, _, _, _, link = clean_run(tmp_path)
    status, lines, receiver, found, _ = clean_run(tmp_path,
                                                  lose_replies={link.program_replies[1]})
    assert any("programmed twice" in f for f in found), (found, receiver.operations)


def test_check_fails_on_golden_write(tmp_path, monkeypatch):
    def into_golden(flash_access, image, repairs, say):
        flash_access.session.request([(flash_update.WRITE, flash_update.FLASH_UNLOCK,
                                       control.UNLOCK_KEY)])
        flash_access.session.request([(flash_update.WRITE, flash_update.FLASH_ADDRESS,
                                       flash.GOLDEN_BASE),
                                      (flash_update.WRITE, flash_update.FLASH_COMMAND,
                                       flash_update.COMMAND_ERASE)])

    monkeypatch.setattr(flash_update, "write_image", into_golden)
    status, lines, receiver, found, _ = clean_run(tmp_path)
    assert any("golden region changed" in f for f in found)


def test_check_fails_on_missing_size_check(tmp_path, monkeypatch):
    monkeypatch.setattr(flash_update, "UPDATE_END", flash.FLASH_BYTES)
    big = UPDATE + b"\x00" * (flash.UPDATE_END - len(UPDATE) + 1)
    link = Link(station())
    link.kill_at = 1
    with pytest.raises(Killed):
        run(link, image_file(tmp_path, big), tmp_path)
    assert link.sent != 0


# -----------------------------------------------------------------------------
# The program as a process over UDP, killed part-way and run again
# -----------------------------------------------------------------------------
class UdpReceiver(threading.Thread):
    def __init__(self, receiver):
        super().__init__(daemon=True)
        self.receiver = receiver
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.05)
        self.port = self.socket.getsockname()[1]
        self.requests = 0
        self.start_time = time.monotonic()
        self.stopping = False

    def run(self):
        while not self.stopping:
            try:
                payload, source = self.socket.recvfrom(2048)
            except socket.timeout:
                continue
            self.requests += 1
            reply = self.receiver.handle(payload, time.monotonic() - self.start_time)
            if reply is not None:
                self.socket.sendto(reply, source)


def test_process_killed_and_run_again(tmp_path):
    receiver = station()
    receiver.ERASE_TIME, receiver.PROGRAM_TIME = 0.02, 0.001
    golden_region, jump_sector = receiver.golden_region(), receiver.jump_sector()
    server = UdpReceiver(receiver)
    server.start()
    command = [sys.executable, PROGRAM, "127.0.0.1", str(image_file(tmp_path)), "--port",
               str(server.port), "--session-file", str(tmp_path / "session"),
               "--timeout", "0.1", "--poll", "0.001"]
    try:
        first = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        deadline = time.monotonic() + 30
        while not [kind for kind, _ in receiver.operations].count("program") >= 2:
            assert time.monotonic() < deadline and first.poll() is None
            time.sleep(0.001)
        first.send_signal(signal.SIGKILL)
        first.wait()
        assert receiver.memory[:len(UPDATE)] != UPDATE
        second = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=60, text=True)
    finally:
        server.stopping = True
        server.join()
    assert second.returncode == 0, second.stdout
    assert faults(receiver, UPDATE, golden_region, jump_sector) == []
    assert receiver.device.session == int((tmp_path / "session").read_text())
