#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_changes.py"
PHYSICAL_ONLY = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\w+")
COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( .*\+ )(PLACED|FIXED)( \( )(-?\d+) (-?\d+)( \) )(\S+)( ;\s*)$")

SMALL_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u1 sky130_fd_sc_hd__inv_1 + PLACED ( 460 2720 ) N ;
    - u2 sky130_fd_sc_hd__nand2_1 + PLACED ( 920 2720 ) N ;
END COMPONENTS
END DESIGN
"""


class CannotRun(Exception):
    pass


def edited_copy(lines):
    """Copy of a placed DEF with known edits, and the names of the cells that each edit touched."""
    logic = []
    filler = None
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            start = index
        elif line.startswith("END COMPONENTS"):
            end = index
            break
        elif start is not None:
            match = COMPONENT.match(line)
            if not match:
                continue
            if PHYSICAL_ONLY.fullmatch(match.group(3)):
                filler = filler if filler is not None else index
            elif match.group(5) == "PLACED" and "diode" not in match.group(3) and re.search(r"_\d+$", match.group(3)):
                logic.append(index)
    if end is None or len(logic) < 5 or filler is None:
        raise CannotRun("the DEF has too few placed cells to edit")

    edited = list(lines)
    names = {}

    def other_drive(master):
        base, drive = re.match(r"(.*_)(\d+)$", master).groups()
        return base + ("2" if drive == "1" else "1")

    def change(index, resize=False, shift=0, status=None):
        parts = list(COMPONENT.match(edited[index]).groups())
        if resize:
            parts[2] = other_drive(parts[2])
        if status:
            parts[4] = status
        parts[6] = str(int(parts[6]) + shift)
        edited[index] = parts[0] + parts[1] + " " + parts[2] + "".join(parts[3:7]) + " " + "".join(parts[7:])
        return parts[1]

    names["resized"] = [change(logic[1], resize=True), change(logic[2], resize=True, shift=460)]
    names["moved"] = [names["resized"][1], change(logic[3], shift=460)]
    names["status"] = [change(logic[4], status="FIXED")]

    removed_name = COMPONENT.match(edited[logic[0]]).group(2)
    filler_name = COMPONENT.match(edited[filler]).group(2)
    names["removed"] = [removed_name]
    template = COMPONENT.match(edited[logic[0]])
    added = [f"{template.group(1)}eco_added_0 sky130_fd_sc_hd__nand2_1 + PLACED "
             f"( {template.group(7)} {template.group(8)} ) {template.group(10)} ;\n",
             f"{template.group(1)}eco_fill_0 sky130_fd_sc_hd__fill_1 + PLACED "
             f"( {template.group(7)} {template.group(8)} ) {template.group(10)} ;\n"]
    names["added"] = ["eco_added_0"]
    names["hidden"] = [filler_name, "eco_fill_0"]
    edited = [line for index, line in enumerate(edited) if index not in (logic[0], filler)]
    end = next(index for index, line in enumerate(edited) if line.startswith("END COMPONENTS"))
    edited[end:end] = added
    return edited, names


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def lists_of(path):
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(added|removed|resized|moved) \d+ ", line)
        if match:
            current = sections.setdefault(match.group(1), [])
        elif line.startswith("status changed"):
            current = None
        elif current is not None and line:
            current.append(line.split()[0])
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", default=ROOT / "build/pdu_quad/6_final.def")
    options = parser.parse_args()

    failures = []
    with tempfile.TemporaryDirectory(prefix="eco_changes_") as folder:
        folder = Path(folder)
        try:
            lines = Path(options.partition_def).read_text().splitlines(keepends=True)
            edited, names = edited_copy(lines)
        except OSError as error:
            print(f"eco_changes_test: cannot run: cannot read {options.partition_def}: {error.strerror}")
            return 2
        except CannotRun as error:
            print(f"eco_changes_test: cannot run: {error}")
            return 2
        (folder / "edited.def").write_text("".join(edited))
        (folder / "small.def").write_text(SMALL_DEF)
        (folder / "no_components.def").write_text(re.sub(r"COMPONENTS 2 ;.*END COMPONENTS\n", "", SMALL_DEF,
                                                         flags=re.S))
        (folder / "bad_line.def").write_text(SMALL_DEF.replace("( 920 2720 )", "( 920 2720"))
        (folder / "stray_line.def").write_text(SMALL_DEF.replace("    - u2", "    u2"))
        (folder / "bad_count.def").write_text(SMALL_DEF.replace("COMPONENTS 2 ;", "COMPONENTS 3 ;"))

        def expect_failure(label, eco, expected):
            returned, output = run(["--frozen", folder / "small.def", "--eco", eco, "--out", folder / "out.txt"])
            return label, returned != 0 and expected in output, returned, output

        returned, output = run(["--frozen", options.partition_def, "--eco", folder / "edited.def",
                                "--out", folder / "changes.txt"])
        lists = lists_of(folder / "changes.txt") if returned == 0 else {}
        first = (folder / "changes.txt").read_text().splitlines()[0] if returned == 0 else ""
        good = (returned == 0 and first.startswith("# generated by scripts/eco_changes.py")
                and all(sorted(lists.get(category, [])) == sorted(names[category])
                        for category in ("added", "removed", "resized", "moved"))
                and not any(name in sum(lists.values(), []) for name in names["hidden"])
                and re.search(r"^added +1 +1$", output, re.M) and re.search(r"^removed +1 +1$", output, re.M)
                and re.search(r"^resized +2 +0$", output, re.M) and re.search(r"^moved +2 +0$", output, re.M)
                and re.search(r"^status +1$", output, re.M))
        results = [("frozen DEF against a copy with known edits", good, returned, output)]

        returned, output = run(["--frozen", options.partition_def, "--eco", options.partition_def,
                                "--out", folder / "same.txt"])
        good = returned == 0 and all(re.search(rf"^{category} +0 +0$", output, re.M)
                                     for category in ("added", "removed", "resized", "moved"))
        results.append(("frozen DEF against itself", good, returned, output))

        results.append(expect_failure("missing ECO DEF", folder / "absent.def", "cannot read"))
        results.append(expect_failure("DEF without COMPONENTS", folder / "no_components.def",
                                      "no COMPONENTS section"))
        results.append(expect_failure("unparsed COMPONENTS statement", folder / "bad_line.def",
                                      "cannot parse COMPONENTS"))
        results.append(expect_failure("stray line in COMPONENTS", folder / "stray_line.def",
                                      "cannot parse COMPONENTS"))
        results.append(expect_failure("COMPONENTS count differs from its header", folder / "bad_count.def",
                                      "header gives 3"))

    for label, good, returned, output in results:
        print(f"{'pass' if good else 'FAIL'}: {label} (exit {returned})")
        for line in output.splitlines():
            print(f"    {line}")
        if not good:
            failures.append(label)
    print(f"eco_changes_test: {len(results) - len(failures)} of {len(results)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
