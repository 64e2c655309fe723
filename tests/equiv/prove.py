#!/usr/bin/env python3
"""Prove a surviving mutant, or a later release's version of a unit, equal to the RTL from reset:
prove.py PROOF WORK_FOLDER

PROOF names a table of tests/equiv/proofs.toml. The exit code is 0 only when the prover reports PASS.
"""
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "equiv"


def source_text(name, release=None):
    if name == "rim_clock_gate.sv":
        return (HERE / "rim_clock_gate_enable.sv").read_text()
    for folder in ([ROOT / release] if release else []) + [ROOT / "rtl", HERE]:
        if (folder / name).exists():
            return (folder / name).read_text()
    sys.exit(f"no source {name}")


def copy_design(folder, files, prefix, edits, release=None):
    texts = {name: source_text(name, release) for name in files}

    for edit in edits:
        name, old, new = edit["file"], edit["old"], edit["new"]
        if texts[name].count(old) != 1:
            sys.exit(f"edit: the text to change is not found exactly once in {name}")
        texts[name] = texts[name].replace(old, new)

    modules = [module for text in texts.values() for module in re.findall(r"^module\s+(\w+)", text, re.M)]
    folder.mkdir(parents=True)
    for name, text in texts.items():
        # The prover sees one clock, so a gated register becomes a register with an enable. The kit's gate
        # latches its enable while the clock is low, which gives the same enable at the edge.
        text = re.sub(r"always_ff @\(posedge (\w+_clock)\) begin", r"always_ff @(posedge clk) if (\1) begin", text)
        for module in modules if prefix else []:
            text = re.sub(rf"\b{module}\b", prefix + module, text)
        (folder / name).write_text(text)
    return [f"{folder.name}/{name}" for name in files]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    name, work = sys.argv[1], pathlib.Path(sys.argv[2]).resolve()
    proofs = tomllib.loads((HERE / "proofs.toml").read_text())
    if name not in proofs:
        sys.exit(f"no proof named {name} in tests/equiv/proofs.toml")
    proof = proofs[name]

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files = ["rim_pkg.sv", "rim_clock_gate.sv"] + proof["files"]
    # A unit that a release took over unchanged is read from that release's assembled sources (sources).
    assembled = proof.get("sources")
    if assembled and not (ROOT / assembled).is_dir():
        sys.exit(f"{name}: no folder {assembled}, which make GRADE=1200lp grade-source lays")
    # A rule of the design has no mutant, and its fault run edits the design itself. A mutant of a release is
    # compared with that release, so both copies read its folder.
    design_release = assembled or (proof["release"] if proof.get("mutant_of_release") else None)
    design_edits = [proof["design_edit"]] if "design_edit" in proof else []
    design = copy_design(work / "design", files, "", design_edits, design_release)
    edits = [proof[key] for key in ("edit", "edit_more", "edit_fault") if key in proof]
    # A release's changed units stand in for the mutant, read from that release's folder of sources.
    if "release" in proof:
        if not all((ROOT / proof["release"] / name).exists() for name in proof["changed"]):
            sys.exit(f"{name}: a changed unit is missing from {proof['release']}/")
        mutant = copy_design(work / "mutant", files[1:], "mutant_", edits, proof["release"])
    else:
        mutant = copy_design(work / "mutant", files[1:], "mutant_", edits) if edits else []
    check = proof["check"]
    headers = [path.name for path in HERE.glob("*.svh")]
    for file_name in [f"{check}.sv"] + headers:
        shutil.copy(HERE / file_name, work / file_name)
    # A fault run of a rule without design files damages the check's own claim.
    if "check_edit" in proof:
        text = (work / f"{check}.sv").read_text()
        if text.count(proof["check_edit"]["old"]) != 1:
            sys.exit(f"check_edit: the text to change is not found exactly once in {check}.sv")
        (work / f"{check}.sv").write_text(text.replace(proof["check_edit"]["old"], proof["check_edit"]["new"]))

    sources = [f"{check}.sv"] + headers + design + mutant
    reads = [f"{check}.sv"] + design + mutant
    timeout = proof.get("timeout", 300)

    # Both copies power up alike, so registers that are alike in both are merged, one level of logic a pass. Apart
    # from that merge, every pass keeps the values that the reset leaves open.
    merges = "opt -keepdc\n" + "opt_merge -share_all\nopt_clean\nopt -keepdc\n" * 8
    # A wire marked (* anyseq *), such as the read word of the free SRAM models, must take a free value in every
    # step. The SystemVerilog reader keeps the mark but ties the undriven wire to an undefined constant, which the
    # later passes may fold to any value they like, so each such wire is cut loose and driven by a free value.
    # A design without the marks it is expected to have fails here.
    query = subprocess.run(["yosys", "-q", "-p", f"read_slang --top {check} -G RESET_CYCLES={proof.get('reset_cycles', 4)} "
                            f"{' '.join(reads)}; select -write free_wires.txt a:anyseq"], cwd=work, capture_output=True, text=True)
    if query.returncode != 0 or not (work / "free_wires.txt").exists():
        print(query.stdout + query.stderr)
        sys.exit(f"{name}: the sources were not read")
    listed = (work / "free_wires.txt").read_text().split()
    marked = sorted(line.split("/", 1)[1] for line in listed if line.startswith(f"{check}/"))
    expected = sum((work / path).read_text().count("(* anyseq *)") for path in sources if path.endswith(".sv"))
    if expected and not marked:
        sys.exit(f"{name}: the sources mark {expected} free wires, and none was found after reading")
    frees = "".join(f"cd {check}\nconnect -unset {wire}\ncd ..\nsetundef -undriven -anyseq w:{wire}\n"
                    for wire in marked)
    (work / "proof.sby").write_text(f"""[options]
mode prove
depth {proof.get("depth", 20)}
timeout {timeout}

[engines]
{proof.get("engine", "abc pdr")}

[script]
read_slang --top {check} -G RESET_CYCLES={proof.get("reset_cycles", 4)} {" ".join(reads)}
{frees}prep -top {check}
flatten
setattr -unset keep
setattr -unset keep w:*
memory_map
{merges}{"cutpoint t:$mul" if proof.get("cut_products", True) else ""}

[files]
""" + "\n".join(f"{path} {work / path}" for path in sources) + "\n")

    run = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(run.stdout + run.stderr)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    print(f"{name}: {status}, {proof['claim']}")
    sys.exit(0 if status == "PASS" and run.returncode == 0 else 1)


if __name__ == "__main__":
    main()
