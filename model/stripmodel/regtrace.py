"""Register protocol traces as scripts for the top-level testbench.

Each trace of tests/cases/regproto is run through the protocol engine of
model/regproto.py on real registers of the board, and every request is written
with the reply that the engine gives. The testbench sends the requests through
the pins and compares the replies byte for byte.
"""

import os

import regproto
from regproto import (ACCESS, BAD_ADDRESS, DOMAIN_ERROR, READ, RMW, SYNC, WRITE, Device,
                      encode_request)

TRACES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "regproto")

DOMAIN_RESET = 0x0003
PIPELINE_RESET = 0x1

# Trace registers on the board. 0x10 is DEST_IP, which keeps its value through
# an Ethernet-domain reset as the traces expect. 0x20 is GAIN[63] in the
# pipeline domain and 0x30 the read-only ID. An access that a trace makes fail
# with domain-error or aborted goes to GAIN[62] or GAIN[63] of the pipeline,
# right after a DOMAIN_RESET of the pipeline in the same request.
REGISTERS = {0x10: 0x0403, 0x20: 0x027F, 0x30: 0x0000}
FAILING = {0x10: 0x027E, 0x20: 0x027F}
RESTORE = {0x0403: 0xC0A80101, 0x027E: 64, 0x027F: 64}

OPS = {"read": READ, "write": WRITE, "rmw": RMW}
STATUS = {name: code for code, name in regproto.STATUS_NAMES.items()}


def parse_values(words):
    return {key: int(value, 0) for key, value in (word.split("=") for word in words)}


def parse_access(text):
    words = text.split()
    args = [int(w, 0) for w in words[1:]] + [0, 0]
    op = OPS[words[0]]
    return op, args[0], args[1], args[2] if op == RMW else 0


# Loss and duplication at the pins. A lost request is sent with a bad FCS, and
# a lost reply is simply not waited for. In the traces, "lose" spoils the next
# request and "duplicate" sends it twice back to back.
SCENARIOS = {
    "lost-request": """
send sync seq=500
lose
send access session=1 seq=501 : write 0x10 0x11
send access session=1 seq=501 : write 0x10 0x11
send access session=1 seq=502 : rmw 0x10 0x300 0xf00 : read 0x10
""",
    "lost-reply": """
send sync seq=600
send access session=1 seq=601 : rmw 0x10 0x22 0xff
send access session=1 seq=601 : rmw 0x10 0x22 0xff
send access session=1 seq=602 : read 0x10
""",
    "duplicate": """
send sync seq=700
duplicate
send access session=1 seq=701 : write 0x10 0x33 : rmw 0x10 0x4400 0xff00 : read 0x10
send access session=1 seq=702 : read 0x10
duplicate
send sync seq=703
send access session=2 seq=704 : read 0x10
""",
}


def convert(path):
    """Script lines of one trace file."""
    with open(path) as f:
        return convert_text(os.path.splitext(os.path.basename(path))[0], f.read().splitlines(), path)


def convert_text(name, text_lines, path):
    device = Device()
    lines = [f"trace {name}"]
    for address in sorted({a for a in REGISTERS.values() if a in RESTORE} | set(FAILING.values())):
        lines.append(f"init {address:04x} 00000000")
    pending = {}
    previous = None
    lose = duplicate = False
    for raw in text_lines:
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        kind = words[0]
        if kind in ("variant", "seq-modulus", "client", "register", "expect"):
            # The engine's own replies are the expectation, at the real field
            # widths. Client decisions are checked in the host's loopback test.
            continue
        if kind == "reset":
            device.reset()
            lines.append("reset")
            previous = None
            continue
        if kind == "fail":
            pending[int(words[1], 0)] = STATUS[words[2]]
            continue
        if kind == "lose":
            lose = True
            continue
        if kind == "duplicate":
            duplicate = True
            continue
        if kind != "send":
            raise ValueError(f"{path}: unknown line {text!r}")

        head, *accesses = text[len("send"):].split(":")
        head = head.split()
        values = parse_values(head[1:])
        seq = values["seq"]
        session = values.get("session", 0)
        if head[0] == "sync":
            request = encode_request(SYNC, 0, seq)
        elif previous is not None and previous[0] == text:
            request = previous[1]
        else:
            entries = []
            for access in accesses:
                op, address, data, mask = parse_access(access)
                status = pending.pop(address, None)
                if status in (DOMAIN_ERROR, regproto.ABORTED):
                    entries.append((WRITE, DOMAIN_RESET, PIPELINE_RESET, 0))
                    target = FAILING[address]
                    device.registers.force(target, DOMAIN_ERROR)
                else:
                    target = REGISTERS[address]
                    if status == BAD_ADDRESS:
                        device.registers.force(target, BAD_ADDRESS)
                entries.append((op, target, data, mask))
            request = encode_request(ACCESS, session, seq, entries)
        previous = (text, request)
        if lose:
            lines += [f"corrupt {session} {request.hex()}", "expect none"]
            lose = False
            continue
        copies = 2 if duplicate else 1
        duplicate = False
        replies = [device.receive(request) for _ in range(copies)]
        lines += [f"send {session} {request.hex()}"] * copies
        # The MAC may drop a request that arrives while it still holds the
        # previous one, so the reply to a second copy is optional.
        for copy, reply in enumerate(replies):
            word = "expect-optional" if copy else "expect"
            if reply is None:
                lines.append("expect none")
            else:
                lines.append(f"{word} {int.from_bytes(reply[4:6], 'big')} {reply.hex()}")
    for address in sorted(set(REGISTERS.values()) | set(FAILING.values())):
        if address in RESTORE:
            lines.append(f"final {address:04x} {device.registers.values.get(address, 0):08x}")
    for address, value in sorted(RESTORE.items()):
        lines.append(f"restore {address:04x} {value:08x}")
    lines.append("end")
    return lines


def write_script(names, outdir):
    lines = []
    for name in names:
        if name in SCENARIOS:
            lines += convert_text(name, SCENARIOS[name].splitlines(), name)
        else:
            lines += convert(os.path.join(TRACES, f"{name}.trace"))
    with open(os.path.join(outdir, "protocol.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    return lines
