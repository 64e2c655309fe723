#!/usr/bin/env python3
"""Clock and scan rules of a release's RTL, read as one flat design of both levels:
check_clock_rules.py RTL_FOLDER WORK_FOLDER LIBERTY... [--fault NAME]

Rules (Hinsdale-RIM specification, section Correlator partition, Clock gating and reset):
  clock   every register, clock gate and SRAM macro takes its clock straight from a clock port (clk_core, pclk)
          or from a clock gate's output, with no logic on the way;
  edge    every register is clocked on the rising edge;
  shift   every clock gate whose output reaches a register has its test enable straight from scan_en, so that
          the gate passes every clock edge in shift and the chains behind it shift;
  latch   the RTL holds no latch of its own; the kit's clock gate holds the only ones.

RTL_FOLDER holds the release's sources (rim_*.sv). --fault NAME applies the edit of that table of
tests/clock_rules/faults.toml to the copy that is read, for the fault runs. The exit code is 0 only when the design
was read and every rule holds; a read that fails, a design without registers, gates or macros, or an unknown cell is
a failure.
"""
import json
import pathlib
import shutil
import subprocess
import sys
import tomllib

CLOCK_PORTS = ("clk_core", "pclk")
SCAN_ENABLE = "scan_en"
GATE_PREFIX = "ICGx"
MACRO_PREFIX = "fakeram_"
TOP = "rim_top"


def fail(message):
    print(f"clock rules: {message} FAIL")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    edit = None
    if "--fault" in args:
        at = args.index("--fault")
        if at + 1 >= len(args):
            fail("--fault takes a NAME")
        faults = tomllib.loads((pathlib.Path(__file__).parent / "faults.toml").read_text())
        if args[at + 1] not in faults:
            fail(f"no fault {args[at + 1]} in tests/clock_rules/faults.toml")
        fault = faults[args[at + 1]]
        edit = (fault["file"], fault["old"], fault["new"])
        print(f"fault {args[at + 1]}: {fault['claim']}, expected to miss rule {fault['rule']}")
        del args[at:at + 2]
    if len(args) < 3:
        sys.exit(__doc__)
    source, work, libraries = pathlib.Path(args[0]), pathlib.Path(args[1]).resolve(), args[2:]

    names = sorted(path.name for path in source.glob("rim_*.sv"))
    if "rim_pkg.sv" not in names or f"{TOP}.sv" not in names:
        fail(f"{source} holds no rim_pkg.sv or {TOP}.sv")
    for library in libraries:
        if not pathlib.Path(library).is_file():
            fail(f"no Liberty file {library}")
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    for name in names:
        text = (source / name).read_text()
        if edit and name == edit[0]:
            if text.count(edit[1]) != 1:
                fail(f"edit: the text to change is not found exactly once in {name}")
            text = text.replace(edit[1], edit[2])
            print(f"edited {name}")
        (work / "rtl" / name).write_text(text)
    if edit and edit[0] not in names:
        fail(f"edit: no file {edit[0]}")

    ordered = ["rim_pkg.sv"] + [name for name in names if name != "rim_pkg.sv"]
    script = "".join(f"read_liberty -lib {library}\n" for library in libraries)
    script += f"read_slang --top {TOP} " + " ".join(f"rtl/{name}" for name in ordered) + "\n"
    script += f"hierarchy -top {TOP}\nproc\nflatten\nmemory\nopt_clean\nwrite_json design.json\n"
    (work / "read.ys").write_text(script)
    run = subprocess.run(["yosys", "-q", "-l", "read.log", "read.ys"], cwd=work, capture_output=True, text=True)
    if run.returncode != 0 or not (work / "design.json").is_file():
        print((run.stdout + run.stderr)[-3000:])
        fail("the RTL was not read")

    module = json.loads((work / "design.json").read_text())["modules"].get(TOP)
    if module is None:
        fail(f"no module {TOP} after flattening")

    # Every bit's driver: a port of the level, or an output pin of a cell
    drivers = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for bit in entry["bits"]:
                drivers[bit] = ("port", port)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            output = directions.get(pin) == "output" or (cell["type"].startswith(GATE_PREFIX) and pin == "GCLK")
            for bit in bits if output else []:
                drivers[bit] = ("cell", name, cell["type"], pin)

    def driver(bit):
        if isinstance(bit, str):
            return ("constant", bit)
        return drivers.get(bit, ("undriven",))

    def describe(source):
        if source[0] == "cell":
            return f"{source[2]} {source[1]} pin {source[3]}"
        return " ".join(source)

    registers, gates, macros, latches, unknown = [], [], [], [], []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith(GATE_PREFIX):
            gates.append(name)
        elif kind.startswith(MACRO_PREFIX):
            macros.append(name)
        elif kind.startswith("$") and ("dlatch" in kind or kind in ("$sr", "$_SR_")):
            latches.append(name)
        elif kind.startswith("$") and "ff" in kind:
            registers.append(name)
        elif not kind.startswith("$") or kind.startswith("$mem"):
            unknown.append(f"{name} ({kind})")
    print(f"read {len(ordered)} files: {len(registers)} registers, {len(gates)} clock gates, {len(macros)} SRAM macros")
    if not registers or not gates or not macros:
        fail("the design shows no registers, clock gates or SRAM macros")

    misses = []
    if unknown:
        misses += [f"cell: {entry} is neither logic, register, clock gate nor SRAM macro" for entry in unknown]
    # A latch that synthesis names by number is named by the signal that it holds.
    names_of = {}
    for net, entry in module["netnames"].items():
        if not entry.get("hide_name"):
            for bit in entry["bits"]:
                names_of.setdefault(bit, net)
    for name in latches:
        held = sorted({names_of.get(bit, "?") for bit in module["cells"][name]["connections"].get("Q", [])})
        misses.append(f"latch: {name} is a latch of the RTL, holding {', '.join(held)}")

    def clock_pin(name, pin):
        bits = module["cells"][name]["connections"].get(pin, [])
        if len(bits) != 1:
            misses.append(f"clock: {name} pin {pin} has {len(bits)} bits")
            return None
        source = driver(bits[0])
        ok = (source[0] == "port" and source[1] in CLOCK_PORTS) or (
            source[0] == "cell" and source[2].startswith(GATE_PREFIX) and source[3] == "GCLK")
        if not ok:
            misses.append(f"clock: {name} pin {pin} is driven by {describe(source)}")
        return source

    # Which gate each register, gate and macro hangs on
    hangs = {}
    for name in registers:
        cell = module["cells"][name]
        if cell["parameters"].get("CLK_POLARITY") not in ("1", "00000000000000000000000000000001", 1):
            misses.append(f"edge: {name} ({cell['type']}) is clocked on the falling edge")
        hangs[name] = clock_pin(name, "CLK")
    for name in gates:
        hangs[name] = clock_pin(name, "CLK")
    for name in macros:
        hangs[name] = clock_pin(name, "clk")

    # Gates whose output reaches a register, through any number of gates
    feeds_register = set()
    for name in registers:
        source = hangs[name]
        while source and source[0] == "cell" and source[1] not in feeds_register:
            feeds_register.add(source[1])
            source = hangs.get(source[1])
    for name in gates:
        bits = module["cells"][name]["connections"].get("SE", [])
        source = driver(bits[0]) if len(bits) == 1 else ("missing",)
        if name in feeds_register and source != ("port", SCAN_ENABLE):
            misses.append(f"shift: {name} pin SE is driven by {describe(source)}, not by {SCAN_ENABLE}")
    macro_gates = sorted(set(gates) - feeds_register)
    print(f"{len(feeds_register)} gates reach registers; {len(macro_gates)} gates reach only SRAM macros")

    for miss in misses:
        print(miss)
    if misses:
        fail(f"{len(misses)} misses")
    print("clock rules: clock, edge, shift and latch hold PASS")


if __name__ == "__main__":
    main()
