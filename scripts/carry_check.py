#!/usr/bin/env python3
"""Check scripts/carry_map.v and scripts/carry_trim.py.

carry_check.py MAP OUTDIR [quick]: every $alu case is mapped once by MAP onto
CCU2C cells and once by the generic techmap, flattened onto the CCU2C
simulation model and proved equal by SAT. Then tests/cases/carry/chains.sv is
synthesized with the map and the trim and packed by nextpnr, which must add
a feed cell only where logic reads a carry-out and route no C or D input of
a carry half from the ground net. Exits non-zero when a case is not proved, a
case is mapped when it should not be or the reverse, feed cells or grounded
carry inputs remain, or a tool fails.
"""
import concurrent.futures
import itertools
import json
import pathlib
import subprocess
import sys

# Y width, A width, B width, signed, carry-in, B inversion
WIDTHS = (5, 6, 7, 8, 13, 16)
if sys.argv[3:] == ["quick"]:
    WIDTHS = (5, 6)
CASES = []
for width in WIDTHS:
    for a_width, b_width in ((width, width), (width - 2, width), (width, width + 3)):
        for signed in (0, 1):
            for carry_in, invert in itertools.product(("ci", "1'0", "1'1"), ("bi", "1'0", "1'1")):
                CASES.append((width, a_width, b_width, signed, carry_in, invert))
# four bits or less take the stock mapping onto LUTs
CASES.append((4, 4, 4, 0, "ci", "bi"))


def rtlil(width, a_width, b_width, signed, carry_in, invert):
    carry_net = "\\ci" if carry_in == "ci" else carry_in
    invert_net = "\\bi" if invert == "bi" else invert
    return f"""module \\case
  wire width {a_width} input 1 \\a
  wire width {b_width} input 2 \\b
  wire input 3 \\ci
  wire input 4 \\bi
  wire width {width} output 5 \\x
  wire width {width} output 6 \\y
  wire width {width} output 7 \\co
  cell $alu \\unit
    parameter \\A_SIGNED {signed}
    parameter \\B_SIGNED {signed}
    parameter \\A_WIDTH {a_width}
    parameter \\B_WIDTH {b_width}
    parameter \\Y_WIDTH {width}
    connect \\A \\a
    connect \\B \\b
    connect \\CI {carry_net}
    connect \\BI {invert_net}
    connect \\X \\x
    connect \\Y \\y
    connect \\CO \\co
  end
end
"""


def prove(carry_map, out, datdir, case):
    name = "case_{}_{}_{}_s{}_{}_{}".format(*case).replace("'", "")
    (out / f"{name}.il").write_text(rtlil(*case))
    mapped = case[0] > 4
    script = f"""
read_verilog {datdir}/lattice/common_sim.vh {datdir}/lattice/ccu2c_sim.vh
read_rtlil {out / name}.il
rename case gate
techmap -map {carry_map} gate
select -assert-{'min 1' if mapped else 'none'} gate/t:CCU2C
techmap gate
hierarchy -top gate
flatten -wb gate
techmap
opt_clean
design -save mapped
design -reset
read_rtlil {out / name}.il
rename case gold
techmap gold
design -copy-from mapped -as gate gate
miter -equiv -flatten -make_assert gold gate miter
sat -verify -prove-asserts -set-def-inputs -enable_undef miter
"""
    (out / f"{name}.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(out / f"{name}.log"), "-s", str(out / f"{name}.ys")],
                            capture_output=True, text=True)
    return name, result.returncode


def feed_cells(carry_map, out):
    source = pathlib.Path(__file__).resolve().parent.parent / "tests/cases/carry/chains.sv"
    netlist = out / "chains.json"
    subprocess.run(["yosys", "-q", "-l", str(out / "chains_synth.log"), "-p", f"""
read_slang {source} --top chains
synth_ecp5 -top chains -nowidelut -run begin:map_gates
techmap -map {carry_map}
synth_ecp5 -top chains -nowidelut -run map_gates: -json {out / 'chains_raw.json'}
"""], check=True)
    trim = pathlib.Path(__file__).resolve().parent / "carry_trim.py"
    subprocess.run([sys.executable, str(trim), str(out / "chains_raw.json"), str(netlist), "chains"], check=True)
    packed = out / "chains_packed.json"
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--json", str(netlist), "--pack-only",
                    "--out-of-context", "--write", str(packed), "-l", str(out / "chains_pack.log"), "--quiet"],
                   check=True)
    # carry-outs that logic reads need a feed-out, nothing else does
    module = json.load(open(netlist))["modules"]["chains"]
    carry_cells = [c for c in module["cells"].values() if c["type"] == "CCU2C"]
    logic_reads = set()
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    logic_reads.update(bits)
    expected = sum(1 for c in carry_cells if c["connections"]["COUT"][0] in logic_reads)
    packed_module = json.load(open(packed))["modules"]["top"]
    feeds = sum(1 for n in packed_module["cells"] if n.startswith("$nextpnr_CCU2C") and n.endswith("$CCU2_COMB0"))
    # carry halves whose C or D input is routed from the ground net
    ground = packed_module["netnames"].get("$PACKER_GND_NET", {"bits": [None]})["bits"][0]
    grounded = sum(1 for cell in packed_module["cells"].values()
                   if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "CCU2"
                   for port in ("C", "D") if cell["connections"].get(port) == [ground])
    return len(carry_cells), feeds, expected, grounded


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["quick"]):
        sys.exit("usage: carry_check.py MAP OUTDIR [quick]")
    carry_map = pathlib.Path(sys.argv[1]).resolve()
    out = pathlib.Path(sys.argv[2]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for name, status in pool.map(lambda case: prove(carry_map, out, datdir, case), CASES):
            if status != 0:
                failed += 1
                print(f"carry_check: FAIL {name} (see {out / name}.log)")
    print(f"carry_check: {len(CASES) - failed} of {len(CASES)} cases proved")

    cells, feeds, expected, grounded = feed_cells(carry_map, out)
    print(f"carry_check: chains.sv packs {cells} carry cells with {feeds} feed cells, "
          f"{expected} of them for carry-outs read by logic, and {grounded} C or D inputs on ground")
    if cells == 0 or feeds != expected:
        print("carry_check: FAIL nextpnr added feed cells beyond the carry-outs read by logic")
        failed += 1
    if grounded:
        print("carry_check: FAIL carry halves take C or D from the ground net")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
