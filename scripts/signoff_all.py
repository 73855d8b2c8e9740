#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_all.py: the steps of make signoff, and their plan check
# ----------------------------------------------------------------
# python3 scripts/signoff_all.py [--plan] [STEPS]
#
# STEPS (default scripts/signoff_steps.txt) lists the steps, one a line:
#   NAME | STEPS IT NEEDS | COMMAND
# and 'cover TARGET' lines. Before anything runs, the plan is checked:
# every make target that a step names has a rule (read from make's
# database, with the step's own variable settings), every script and
# project file that a command names exists, every step that a step
# needs comes before it, and every prerequisite of each covered target
# is named by a make step. --plan checks the plan and runs nothing.
#
# Then every step runs in order, its output in build/signoff/make_signoff/
# NAME.log. A step whose needed steps did not all pass is not run, and
# counts as a failure. A 'signoff run' step passes only on SIGNOFF PASS.
# The exit status is 0 only if every step passed.

import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_STEPS = os.path.join(ROOT, "scripts", "signoff_steps.txt")
LOG_DIR = os.path.join(ROOT, "build", "signoff", "make_signoff")
DB_GOAL = "signoff-plan-db"


class Step:
    def __init__(self, name, needs, command, line):
        self.name = name
        self.needs = needs
        self.command = command
        self.words = shlex.split(command)
        self.line = line

    def make_call(self):
        """(variable settings, targets) of a make command, or None"""
        if not self.words or self.words[0] != "make":
            return None
        settings = []
        targets = []
        for word in self.words[1:]:
            if word.startswith("-"):
                continue
            if "=" in word:
                settings.append(word)
            else:
                targets.append(word)
        return tuple(settings), targets


def read_steps(path):
    steps = []
    covers = []
    errors = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("cover "):
                covers.append((text.split(None, 1)[1].strip(), number))
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 3 or not fields[0] or not fields[2]:
                errors.append(f"line {number}: not NAME | NEEDS | COMMAND: {text}")
                continue
            steps.append(Step(fields[0], fields[1].split(), fields[2], number))
    return steps, covers, errors


class MakeDatabase:
    """Targets and pattern rules of the project's makefiles, as make -p -r prints them"""

    def __init__(self, settings):
        env = {key: value for key, value in os.environ.items()
               if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        result = subprocess.run(
            ["make", "-pqr", "--no-print-directory", f"--eval={DB_GOAL}: ;", *settings, DB_GOAL],
            cwd=ROOT, env=env, capture_output=True, text=True)
        self.error = None
        if result.returncode not in (0, 1) or "\n# Files\n" not in result.stdout:
            self.error = (f"make -p {' '.join(settings)} did not print its database "
                          f"(exit {result.returncode}): {result.stderr.strip()[-300:]}")
        self.targets = {}
        self.patterns = []
        not_a_target = False
        rules = False
        for text in result.stdout.splitlines():
            # Rules follow the variables; make's built-in rules are off (-r)
            if text == "# Implicit Rules":
                rules = True
            if not rules:
                continue
            if text.startswith("# Not a target:"):
                not_a_target = True
                continue
            match = re.match(r"^([^#\s][^:=]*?)::?(?!=)(.*)$", text)
            if match and not text.startswith("\t"):
                name, rest = match.group(1).strip(), match.group(2)
                if not_a_target:
                    not_a_target = False
                    continue
                if "%" in name:
                    self.patterns.append(name)
                elif " " not in name:
                    self.targets[name] = rest.split()
                continue
            if text == "":
                not_a_target = False

    def has_rule(self, target):
        if target in self.targets:
            return True
        for pattern in self.patterns:
            regex = "^" + re.escape(pattern).replace("%", ".+") + "$"
            if re.match(regex, target):
                return True
        return False


def check_plan(steps, covers, errors):
    problems = list(errors)
    seen = set()
    databases = {}

    def database(settings):
        if settings not in databases:
            databases[settings] = MakeDatabase(settings)
            if databases[settings].error:
                problems.append(databases[settings].error)
        return databases[settings]

    named_targets = set()
    for step in steps:
        where = f"step {step.name} (line {step.line})"
        if step.name in seen:
            problems.append(f"{where}: the name is used twice")
        for need in step.needs:
            if need not in seen:
                problems.append(f"{where}: needs {need}, which is not a step before it")
        seen.add(step.name)
        call = step.make_call()
        if call is not None:
            settings, targets = call
            if not targets:
                problems.append(f"{where}: make is given no target")
            for target in targets:
                named_targets.add(target)
                if not database(settings).has_rule(target):
                    problems.append(f"{where}: no rule to make target {target}")
            continue
        program = step.words[0]
        if "/" in program:
            if not os.access(os.path.join(ROOT, program), os.X_OK):
                problems.append(f"{where}: {program} is not an executable file of the project")
        elif shutil.which(program) is None:
            problems.append(f"{where}: {program} is not on PATH")
        for word in step.words[1:]:
            if word.startswith("-") or "/" not in word or word.startswith("build/"):
                continue
            if not os.path.exists(os.path.join(ROOT, word)):
                problems.append(f"{where}: {word} does not exist")

    for target, line in covers:
        plain = database(())
        if target not in plain.targets:
            problems.append(f"cover {target} (line {line}): no rule to make target {target}")
            continue
        for prerequisite in plain.targets[target]:
            if prerequisite not in named_targets:
                problems.append(f"cover {target} (line {line}): {prerequisite} is named by no step")
    return problems


def verdict(log):
    """The last SIGNOFF verdict line of a sign-off log, or None"""
    last = None
    with open(log, errors="replace") as stream:
        for text in stream:
            if text.startswith("SIGNOFF "):
                last = text.strip()
    return last


def run_steps(steps):
    os.makedirs(LOG_DIR, exist_ok=True)
    for name in os.listdir(LOG_DIR):
        if name.endswith(".log"):
            os.remove(os.path.join(LOG_DIR, name))
    passed = set()
    failed = []
    not_run = []
    for step in steps:
        missing = [need for need in step.needs if need not in passed]
        if missing:
            print(f"NOT RUN {step.name}: needs {' '.join(missing)}", flush=True)
            not_run.append(step.name)
            continue
        log = os.path.join(LOG_DIR, f"{step.name}.log")
        print(f"START   {step.name}: {step.command} ({time.strftime('%H:%M:%S')})", flush=True)
        start = time.time()
        with open(log, "w") as stream:
            status = subprocess.run(["bash", "-c", step.command], cwd=ROOT,
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        seconds = round(time.time() - start)
        note = f"exit {status}"
        ok = status == 0
        if step.words[:2] == ["signoff", "run"]:
            line = verdict(log)
            note += f", {line or 'no verdict line'}"
            ok = ok and line is not None and line.split()[:2] == ["SIGNOFF", "PASS"]
        if ok:
            passed.add(step.name)
            print(f"PASS    {step.name} ({seconds} s, {note})", flush=True)
        else:
            failed.append(step.name)
            print(f"FAIL    {step.name} ({seconds} s, {note}), log {os.path.relpath(log, ROOT)}", flush=True)
            with open(log, errors="replace") as stream:
                for text in stream.readlines()[-15:]:
                    print(f"    {text.rstrip()}")
    print(f"make signoff: {len(passed)} of {len(steps)} steps passed")
    if failed:
        print(f"make signoff: failed: {' '.join(failed)}")
    if not_run:
        print(f"make signoff: not run: {' '.join(not_run)}")
    if failed or not_run:
        return 1
    print("make signoff: every step passed")
    return 0


def main(arguments):
    plan_only = "--plan" in arguments
    paths = [argument for argument in arguments if argument != "--plan"]
    if len(paths) > 1 or any(path.startswith("-") for path in paths):
        print("usage: signoff_all.py [--plan] [STEPS]", file=sys.stderr)
        return 2
    path = paths[0] if paths else DEFAULT_STEPS
    steps, covers, errors = read_steps(path)
    if not steps:
        errors.append(f"{path} lists no step")
    problems = check_plan(steps, covers, errors)
    for problem in problems:
        print(f"signoff plan: FAIL, {problem}")
    if problems:
        print(f"signoff plan: FAIL, problems: {len(problems)}, in {os.path.relpath(path, ROOT)}")
        return 1
    print(f"signoff plan: PASS, {len(steps)} steps, every make target has a rule, "
          f"{len(covers)} covered targets named in full")
    if plan_only:
        return 0
    return run_steps(steps)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
