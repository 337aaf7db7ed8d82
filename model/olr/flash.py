# =============================================================================
# flash.py : dual-boot flash layout, region lock and image check
# =============================================================================

FLASH_BYTES = 1 << 24             # 128 Mbit
SECTOR_BYTES = 1 << 16
PAGE_BYTES = 256
GOLDEN_BASE = 0x800000
JUMP_SECTOR = FLASH_BYTES - SECTOR_BYTES
JUMP_BASE = FLASH_BYTES - 256
UPDATE_END = GOLDEN_BASE          # update region is [0, GOLDEN_BASE)
GOLDEN_END = JUMP_SECTOR          # golden region is [GOLDEN_BASE, JUMP_SECTOR)

BITSTREAM_PREAMBLE = bytes.fromhex("ffffbdb3")
PREAMBLE_WINDOW = 1024            # the preamble follows a short comment header

OP_READ_PAGE = 1
OP_PROGRAM_PAGE = 2
OP_ERASE_SECTOR = 3
OP_READ_ID = 4

# Bitstream commands of the jump block
COMMAND_CONTROL0 = 0x22          # LSC_PROG_CNTRL0
COMMAND_JUMP = 0x7E
JUMP_READ_OPCODE = 0x03          # flash read the engine uses after the jump


def protected(address):
    """Program and erase of the golden region and the jump sector need the key."""
    return address >= GOLDEN_BASE


def command_allowed(op, address, unlocked):
    if op not in (OP_READ_PAGE, OP_PROGRAM_PAGE, OP_ERASE_SECTOR, OP_READ_ID):
        return False
    if op in (OP_PROGRAM_PAGE, OP_ERASE_SECTOR) and protected(address) and not unlocked:
        return False
    return True


def jump_block(address):
    """The 256 bytes at JUMP_BASE that send a failed load to address: dummy bytes,
    the preamble, a zero control register 0, the jump with its read opcode and
    address, dummy bytes, then erased flash. These are the bytes that ecpmulti of
    Project Trellis writes for --goldenaddr."""
    block = (b"\xff" * 16 + BITSTREAM_PREAMBLE + b"\xff" * 4
             + bytes([COMMAND_CONTROL0, 0, 0, 0, 0, 0, 0, 0])
             + bytes([COMMAND_JUMP, 0, 0, 0, JUMP_READ_OPCODE]) + address.to_bytes(3, "big")
             + b"\xff" * 18)
    return block + b"\xff" * (256 - len(block))


def jump_target(block):
    """Address that a jump block sends the load to, or None when it holds no jump."""
    start = block.find(BITSTREAM_PREAMBLE)
    if start < 0:
        return None
    k = start + len(BITSTREAM_PREAMBLE)
    while k < len(block):
        if block[k] == 0xFF:
            k += 1
        elif block[k] == COMMAND_CONTROL0:
            k += 8
        elif block[k] == COMMAND_JUMP and k + 8 <= len(block):
            return int.from_bytes(block[k + 5:k + 8], "big")
        else:
            return None
    return None


def assemble(update, golden, jump):
    """Flash image: update at 0, golden at GOLDEN_BASE, jump block in the last 256 bytes."""
    if len(update) > UPDATE_END:
        raise ValueError("update image larger than its region")
    if len(golden) > GOLDEN_END - GOLDEN_BASE:
        raise ValueError("golden image larger than its region")
    if not 0 < len(jump) <= 256:
        raise ValueError("jump block must be 1 to 256 bytes")
    image = bytearray(b"\xff" * FLASH_BYTES)
    image[0:len(update)] = update
    image[GOLDEN_BASE:GOLDEN_BASE + len(golden)] = golden
    image[JUMP_BASE:JUMP_BASE + len(jump)] = jump
    return bytes(image)


def check_image(image):
    """List of faults in an assembled image; empty when the layout holds."""
    faults = []
    if len(image) != FLASH_BYTES:
        return ["image is %d bytes, expected %d" % (len(image), FLASH_BYTES)]
    for name, base in (("update", 0), ("golden", GOLDEN_BASE)):
        if BITSTREAM_PREAMBLE not in image[base:base + PREAMBLE_WINDOW]:
            faults.append("%s image has no bitstream preamble within %d bytes of 0x%06x"
                          % (name, PREAMBLE_WINDOW, base))
    if image[JUMP_BASE:JUMP_BASE + 256] == b"\xff" * 256:
        faults.append("jump block at 0x%06x is erased" % JUMP_BASE)
    elif jump_target(image[JUMP_BASE:JUMP_BASE + 256]) != GOLDEN_BASE:
        faults.append("jump block at 0x%06x does not jump to the golden image at 0x%06x"
                      % (JUMP_BASE, GOLDEN_BASE))
    if image[JUMP_SECTOR:JUMP_BASE] != b"\xff" * (JUMP_BASE - JUMP_SECTOR):
        faults.append("jump sector holds data below the jump block")
    golden_tail = image[GOLDEN_BASE:GOLDEN_END].rstrip(b"\xff")
    if not golden_tail:
        faults.append("golden region is empty")
    update_tail = image[0:UPDATE_END].rstrip(b"\xff")
    if not update_tail:
        faults.append("update region is empty")
    return faults


def stand_in(length, seed):
    """A short stand-in for a release bitstream: a comment header, the preamble and
    a body that differs with seed, with one erased page in it."""
    state = seed * 2654435761 & 0xFFFFFFFF or 1
    body = bytearray()
    while len(body) < length:
        state ^= state << 13 & 0xFFFFFFFF
        state ^= state >> 17
        state ^= state << 5 & 0xFFFFFFFF
        body.append(state & 0xFF)
    header = b"\xff\x00Part: LFE5U-85F-7CABGA554\x00\xff" + BITSTREAM_PREAMBLE
    image = bytearray(header + body[:length - len(header)])
    if length > 3 * PAGE_BYTES:
        image[2 * PAGE_BYTES:3 * PAGE_BYTES] = b"\xff" * PAGE_BYTES
    return bytes(image)


def update_faults(memory, image, golden_region, jump_sector, operations):
    """Faults of a flash after a field update. memory is the whole flash, golden_region
    and jump_sector what those held before it, operations the ("erase" | "program",
    address) commands that reached the flash, in order."""
    faults = []
    if memory[GOLDEN_BASE:GOLDEN_END] != golden_region:
        changed = next(k for k in range(GOLDEN_END - GOLDEN_BASE)
                       if memory[GOLDEN_BASE + k] != golden_region[k])
        faults.append("golden region changed, first at 0x%06x" % (GOLDEN_BASE + changed))
    if memory[JUMP_SECTOR:] != jump_sector:
        faults.append("jump sector changed")
    end = -(-len(image) // SECTOR_BYTES) * SECTOR_BYTES
    expected = image + b"\xff" * (end - len(image))
    wrong = [k for k in range(0, end, PAGE_BYTES)
             if memory[k:k + PAGE_BYTES] != expected[k:k + PAGE_BYTES]]
    if wrong:
        faults.append("update region differs from the image in %d pages, first at 0x%06x"
                      % (len(wrong), wrong[0]))
    programmed = set()
    for kind, address in operations:
        if kind == "erase":
            base = address - address % SECTOR_BYTES
            programmed = {page for page in programmed if not base <= page < base + SECTOR_BYTES}
        elif kind == "program":
            page = address - address % PAGE_BYTES
            if page in programmed:
                faults.append("page 0x%06x programmed twice without an erase between" % page)
            programmed.add(page)
    return faults
