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


def convert(path):
    """Script lines of one trace."""
    name = os.path.splitext(os.path.basename(path))[0]
    device = Device()
    lines = [f"trace {name}"]
    for address in sorted({a for a in REGISTERS.values() if a in RESTORE} | set(FAILING.values())):
        lines.append(f"init {address:04x} 00000000")
    pending = {}
    previous = None
    for raw in open(path):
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
        reply = device.receive(request)
        lines.append(f"send {session} {request.hex()}")
        if reply is None:
            lines.append("expect none")
        else:
            lines.append(f"expect {int.from_bytes(reply[4:6], 'big')} {reply.hex()}")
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
        lines += convert(os.path.join(TRACES, f"{name}.trace"))
    with open(os.path.join(outdir, "protocol.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    return lines
