#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VERDICTS = {
    "unit": ("UNIT PASS", "UNIT FAIL"),
    "top": ("BENCH PASS", "BENCH FAIL"),
}

# added lines that carry no operand to mutate
STRUCTURE = re.compile(r"^(begin|end|end else begin|\);|(logic|input|output)\b.*;?|\w+ \w+ \($)$")


def read_cases(path):
    cases = []
    block = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        text = raw.strip()
        if text.startswith("#"):
            continue
        if not text:
            if block:
                cases.append(block)
                block = {}
            continue
        key, colon, value = text.partition(":")
        if not colon or key not in ("name", "file", "line", "after", "with", "equivalent", "top_miss"):
            sys.exit(f"mutants: {path}:{number}: expected 'name', 'file', 'line', 'after', 'with', 'equivalent' "
                     "or 'top_miss'")
        if key in block:
            sys.exit(f"mutants: {path}:{number}: '{key}' given twice in one mutant")
        block[key] = value.strip()
        block.setdefault("source", f"{path.name}:{number}")
    if block:
        cases.append(block)
    for case in cases:
        missing = [key for key in ("name", "file", "line", "with") if key not in case]
        if missing:
            sys.exit(f"mutants: {case['source']}: mutant without {', '.join(missing)}")
    names = [case["name"] for case in cases]
    doubles = sorted({name for name in names if names.count(name) > 1})
    if doubles:
        sys.exit(f"mutants: names given twice: {', '.join(doubles)}")
    return cases


def added_lines(patch):
    # line numbers in the patched file of every line that the patch adds, by file name
    added = {}
    name = None
    line = 0
    for raw in patch.read_text().splitlines():
        if raw.startswith("+++ "):
            name = Path(raw[4:].split("\t")[0]).name
            added.setdefault(name, {})
            continue
        if raw.startswith("--- "):
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", raw)
        if hunk:
            line = int(hunk.group(1))
            continue
        if name is None or not raw:
            continue
        if raw[0] == "+":
            added[name][line] = raw[1:].strip()
            line += 1
        elif raw[0] == " ":
            line += 1
    return added


def locate(case, lines):
    if "after" in case:
        anchors = [i for i, text in enumerate(lines) if text.strip() == case["after"]]
        if len(anchors) != 1:
            return None, f"'{case['after']}' found {len(anchors)} times in {case['file']}, not once"
        start = anchors[0] + 1
        found = [i for i in range(start, len(lines)) if lines[i].strip() == case["line"]][:1]
    else:
        found = [i for i, text in enumerate(lines) if text.strip() == case["line"]]
        if len(found) > 1:
            return None, f"'{case['line']}' found {len(found)} times in {case['file']}, give 'after'"
    if not found:
        return None, f"'{case['line']}' not found in {case['file']}"
    return found[0], None


def rtl_files(folder):
    names = []
    for raw in (folder / "files.f").read_text().splitlines():
        text = re.sub(r"(//|#).*", "", raw).strip()
        if text:
            names.append(Path(text).name)
    return names


def run(command, log, limit):
    # a run without a verdict of its bench, or that ends on the time limit, is no verdict
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        return "time-out"
    return done.returncode


def verdict(bench, code, log):
    if code == "time-out":
        return "time-out"
    passed, failed = VERDICTS[bench]
    lines = [text.strip() for text in Path(log).read_text(errors="replace").splitlines() if text.strip()]
    if any(text.startswith(failed) for text in lines):
        return "killed"
    if bench == "unit" and code == 0 and lines and lines[-1] == passed:
        return "passed"
    if bench == "top" and code == 0 and passed in lines:
        return "passed"
    return "no verdict"


class Runner:
    def __init__(self, args):
        self.args = args
        self.simulate = args.simulate
        self.runs = {"unit": [], "top": []}
        self.states = {}
        if args.unit_bench:
            self.runs["unit"] = [shlex.split(text) for text in args.unit_run or [""]]
        if args.top_bench:
            self.runs["top"] = [shlex.split(text) for text in args.top_run or []]

    def command(self, bench, folder, names, arguments):
        if bench == "unit":
            bench_file = self.args.unit_bench
            sources = [str(folder / name) for name in self.args.unit_rtl]
            extra = []
        else:
            bench_file = self.args.top_bench
            sources = [str(folder / name) for name in names]
            extra = self.args.top_files
        top = Path(bench_file).stem
        return shlex.split(self.simulate.format(top=top)) + sources + [str(bench_file)] + extra + arguments

    def benches(self, file_name):
        applies = []
        if self.runs["unit"] and file_name in self.args.unit_rtl:
            applies.append("unit")
        if self.runs["top"]:
            applies.append("top")
        return applies

    def check(self, folder, names, benches, stop_at_kill):
        # every run of each bench given, until one of them kills the mutant
        results = {}
        for bench in ("unit", "top"):
            if bench not in benches:
                results[bench] = ("not run", [])
                continue
            outcome = "passed"
            logs = []
            for index, arguments in enumerate(self.runs[bench]):
                log = folder.parent / f"{bench}_{index}.log"
                logs.append(str(log))
                code = run(self.command(bench, folder, names, arguments), log, self.args.time_limit)
                state = verdict(bench, code, log)
                self.states.setdefault(str(folder), []).append((bench, " ".join(arguments), state, str(log)))
                if state == "passed":
                    continue
                if outcome in ("passed", "killed"):
                    outcome = state
                if stop_at_kill or state != "killed":
                    break
            results[bench] = (outcome, logs)
        return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path, help="patched RTL folder with its files.f")
    parser.add_argument("--patch", required=True, type=Path, help="patch whose added lines may be mutated")
    parser.add_argument("--cases", required=True, type=Path)
    parser.add_argument("--complete", action="store_true", help="every added line with an operand must be mutated")
    parser.add_argument("--simulate", required=True, help="simulator command, {top} standing for the top module")
    parser.add_argument("--unit-bench", type=Path)
    parser.add_argument("--unit-rtl", nargs="+", default=[])
    parser.add_argument("--unit-run", action="append", help="plusargs of one run of the unit bench")
    parser.add_argument("--top-bench", type=Path)
    parser.add_argument("--top-files", nargs="*", default=[])
    parser.add_argument("--top-run", action="append", help="plusargs of one run of the top bench")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=600)
    args = parser.parse_args()

    # sources, cases and the lines that the patch adds
    names = rtl_files(args.rtl)
    for path in [args.rtl / name for name in names + args.unit_rtl] + [args.unit_bench, args.top_bench]:
        if path is not None and not Path(path).is_file():
            sys.exit(f"mutants: {path} does not exist")
    cases = read_cases(args.cases)
    added = added_lines(args.patch)
    problems = []
    sources = {}
    for name, lines in added.items():
        if name not in names:
            problems.append(f"{name} of the patch is not in {args.rtl / 'files.f'}")
            continue
        sources[name] = (args.rtl / name).read_text().splitlines()
        for number, text in lines.items():
            if number > len(sources[name]) or sources[name][number - 1].strip() != text:
                problems.append(f"{name}:{number} is not the patch's added line '{text}'")
    for case in cases:
        name = case["file"]
        if name not in sources:
            problems.append(f"{case['source']}: {name} has no line added by {args.patch}")
            continue
        index, problem = locate(case, sources[name])
        if problem:
            problems.append(f"{case['source']}: {problem}")
            continue
        case["number"] = index + 1
        if case["number"] not in added[name]:
            problems.append(f"{case['source']}: {name}:{case['number']} is not a line added by {args.patch}")
        if case["with"] == case["line"]:
            problems.append(f"{case['source']}: the replacement equals the line")
    if args.complete:
        for name, lines in added.items():
            mutated = {case.get("number") for case in cases if case["file"] == name}
            for number, text in sorted(lines.items()):
                if text and not text.startswith("//") and not STRUCTURE.match(text) and number not in mutated:
                    problems.append(f"{name}:{number} '{text}' has no mutant")
    if problems:
        for problem in problems:
            print(f"mutants: {problem}")
        return 1

    runner = Runner(args)
    if not runner.runs["unit"] and not runner.runs["top"]:
        sys.exit("mutants: neither bench is given a run")
    # only the folders of an earlier run are removed
    if args.work.exists():
        for folder in args.work.iterdir():
            if folder.is_dir() and (folder.name == "original" or folder.name.isdigit()):
                shutil.rmtree(folder)

    # the unmutated sources must pass every run
    original = args.work / "original" / "rtl"
    shutil.copytree(args.rtl, original)
    baseline = runner.check(original, names, [bench for bench in runner.runs if runner.runs[bench]], stop_at_kill=False)
    failures = 0
    for bench, arguments, state, log in runner.states[str(original)]:
        print(f"unmutated, {bench} bench {arguments}: {'failed' if state == 'killed' else state}")
        if state != "passed":
            failures += 1
            print(f"  see {log}")
    if failures:
        print("mutants: the unmutated sources must pass every run")
        return 1

    def mutate(number, case):
        folder = args.work / f"{number:02d}" / "rtl"
        shutil.copytree(args.rtl, folder)
        path = folder / case["file"]
        lines = path.read_text().splitlines(keepends=True)
        target = lines[case["number"] - 1]
        indent = target[:len(target) - len(target.lstrip())]
        lines[case["number"] - 1] = indent + case["with"] + "\n"
        path.write_text("".join(lines))
        return runner.check(folder, names, runner.benches(case["file"]), stop_at_kill=True)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda item: mutate(*item), enumerate(cases, 1)))

    # one row per mutant
    width = max(len(case["name"]) for case in cases)
    print(f"{'mutant'.ljust(width)}  {'line'.ljust(22)}  {'unit'.ljust(10)}  top")
    killed = survived = equivalent = unchecked = top_misses = 0
    for number, (case, result) in enumerate(zip(cases, results), 1):
        unit, top = result["unit"][0], result["top"][0]
        where = f"{case['file']}:{case['number']}"
        print(f"{case['name'].ljust(width)}  {where.ljust(22)}  {unit.ljust(10)}  {top}")
        states = [result[bench][0] for bench in runner.benches(case["file"])]
        broken = [state for state in states if state not in ("killed", "passed")]
        if broken:
            unchecked += 1
            logs = " ".join(log for bench in ("unit", "top") for log in result[bench][1])
            print(f"  {number:02d} has no verdict ({', '.join(broken)}), see {logs}")
        elif not states:
            unchecked += 1
            print(f"  {number:02d} is run by no bench")
        elif "equivalent" in case:
            if "killed" in states:
                unchecked += 1
                print(f"  {number:02d} is listed as equivalent but was killed")
            else:
                equivalent += 1
                print(f"  {number:02d} survived, listed as equivalent: {case['equivalent']}")
        elif "top_miss" in case and result["unit"][0] == "killed" and result["top"][0] == "passed":
            top_misses += 1
            print(f"  {number:02d} survived the top bench, a listed miss: {case['top_miss']}")
        elif "top_miss" in case and result["top"][0] == "killed":
            unchecked += 1
            print(f"  {number:02d} is listed as a miss of the top bench but was killed")
        elif "passed" in states:
            survived += 1
            passing = [bench for bench in runner.benches(case["file"]) if result[bench][0] == "passed"]
            print(f"  {number:02d} survived the {' and the '.join(passing)} bench")
        else:
            killed += 1
    print(f"mutants: {len(cases)}, killed {killed}, survived {survived}, listed as equivalent {equivalent}, "
          f"listed misses of the top bench {top_misses}, without a verdict {unchecked}")
    return 0 if survived == 0 and unchecked == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
