#!/usr/bin/env python3
# CI step runner

import argparse
import os
import signal
import subprocess
import sys
import threading
import time


def clock(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


class Step:
    def __init__(self, name, group):
        self.name = name
        self.group = group
        self.result = None
        self.start = None
        self.end = None
        self.cpu = None
        self.peak_mb = None
        self.reason = ""
        self.done = threading.Event()


class Runner:
    def __init__(self, make, logs, settings, after, steps):
        self.make = make
        self.logs = logs
        self.settings = settings
        self.after = after
        self.steps = steps
        self.groups = {}
        for step in steps:
            self.groups.setdefault(step.group, []).append(step)
        self.by_name = {step.name: step for step in steps}
        self.lock = threading.RLock()
        self.running = {}
        self.stopping = False
        self.output_lost = False

    # Print whole lines at once, and note a lost output, which fails the run
    def say(self, *lines):
        with self.lock:
            try:
                for line in lines:
                    print(line)
                sys.stdout.flush()
            except OSError:
                self.output_lost = True

    def log_path(self, step):
        return os.path.join(self.logs, step.name + ".log")

    # Run one step in a make of its own, its output in its log
    def run_step(self, step):
        log_path = self.log_path(step)
        command = self.make + ["--no-print-directory", step.name] + self.settings.get(step.group, [])
        step.start = time.time()
        self.say(f"ci: {step.name} started at {clock(step.start)} in group {step.group}, log in {log_path}")
        try:
            with open(log_path, "w") as log:
                log.write("ci: " + " ".join(command) + "\n")
                log.flush()
                with self.lock:
                    if self.stopping:
                        raise RuntimeError("the run was stopped")
                    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                               stdin=subprocess.DEVNULL, start_new_session=True)
                    self.running[step.name] = process
                _, status, usage = os.wait4(process.pid, 0)
                process.returncode = os.waitstatus_to_exitcode(status)
                with self.lock:
                    del self.running[step.name]
            step.cpu = usage.ru_utime + usage.ru_stime
            step.peak_mb = usage.ru_maxrss / 1024
            if process.returncode == 0:
                step.result = "passed"
            else:
                step.result = "FAILED"
                step.reason = f"exit {process.returncode}"
        except (OSError, RuntimeError) as error:
            step.result = "FAILED"
            step.reason = f"could not run: {error}"
        step.end = time.time()
        self.report(step)

    # Print the step's log and its times
    def report(self, step):
        lines = [f"ci: ---- {step.name}, log {self.log_path(step)}"]
        try:
            with open(self.log_path(step), errors="replace") as log:
                lines += log.read().splitlines()[1:]
        except OSError as error:
            lines.append(f"ci: {step.name}: no log ({error})")
        seconds = step.end - step.start
        usage = ""
        if step.cpu is not None:
            usage = f", cpu {step.cpu:.0f} s, largest process {step.peak_mb:.0f} MB"
        reason = f" ({step.reason})" if step.reason else ""
        lines.append(f"ci: {step.name} {step.result}{reason}, {clock(step.start)} to {clock(step.end)}, "
                     f"{seconds:.0f} s{usage}")
        step.done.set()
        self.say(*lines)

    # Mark a step that cannot run as failed
    def skip(self, step, reason):
        step.start = step.end = time.time()
        step.result = "FAILED"
        step.reason = reason
        step.done.set()
        self.say(f"ci: {step.name} FAILED, not run, since {reason}, at {clock(step.end)}")

    # Run a group's steps one at a time, once the steps it waits for have passed
    def run_group(self, group):
        try:
            waits = [self.by_name[name] for name in self.after.get(group, [])]
            for wait in waits:
                wait.done.wait()
            failed = [wait.name for wait in waits if wait.result != "passed"]
            for step in self.groups[group]:
                if failed:
                    self.skip(step, " and ".join(failed) + " failed")
                elif self.stopping:
                    self.skip(step, "the run was stopped")
                else:
                    self.run_step(step)
        except Exception as error:
            for step in self.groups[group]:
                if not step.done.is_set():
                    self.skip(step, f"the runner failed ({error!r})")

    def stop(self, number, frame):
        with self.lock:
            self.stopping = True
            for process in self.running.values():
                try:
                    os.killpg(process.pid, signal.SIGTERM)
                except OSError:
                    pass
        print(f"ci: stopped by signal {number}, ending the running steps", flush=True)

    def run(self):
        os.makedirs(self.logs, exist_ok=True)
        start = time.time()
        self.say(f"ci: {len(self.steps)} steps in {len(self.groups)} groups, started at {clock(start)}")
        for group, steps in self.groups.items():
            waits = " after " + " and ".join(self.after[group]) if group in self.after else ""
            settings = " ".join(self.settings.get(group, []))
            self.say(f"ci: group {group}{waits}: {' '.join(step.name for step in steps)}"
                     + (f" ({settings})" if settings else ""))
        signal.signal(signal.SIGTERM, self.stop)
        signal.signal(signal.SIGINT, self.stop)
        threads = [threading.Thread(target=self.run_group, args=(group,)) for group in self.groups]
        for thread in threads:
            thread.start()
        for thread in threads:
            while thread.is_alive():
                thread.join(1)
        end = time.time()

        # Print the times of every step
        width = max(len(step.name) for step in self.steps)
        group_width = max(len(step.group) for step in self.steps)
        lines = [f"ci: {'step':{width}}  {'group':{group_width}}  start     end       seconds  cpu s  result"]
        for step in sorted(self.steps, key=lambda step: step.start):
            cpu = f"{step.cpu:5.0f}" if step.cpu is not None else "    -"
            lines.append(f"ci: {step.name:{width}}  {step.group:{group_width}}  {clock(step.start)}  "
                         f"{clock(step.end)}  {step.end - step.start:7.0f}  {cpu}  {step.result}")
        lines.append(f"ci: {clock(start)} to {clock(end)}, {end - start:.0f} s")
        failed = [step.name for step in self.steps if step.result != "passed"]
        if failed:
            lines.append("ci: failed: " + " ".join(failed))
        lines.append(f"ci: {len(self.steps) - len(failed)} passed, {len(failed)} failed")
        self.say(*lines)
        return 1 if failed or self.stopping or self.output_lost else 0


# Read the plan and refuse one that cannot run as written
def plan(arguments):
    steps = []
    for entry in arguments.steps:
        name, _, group = entry.partition(":")
        if not name or not group:
            raise ValueError(f"step '{entry}' is not NAME:GROUP")
        if any(step.name == name for step in steps):
            raise ValueError(f"step {name} is listed twice")
        steps.append(Step(name, group))
    if not steps:
        raise ValueError("no steps")
    names = {step.name: step.group for step in steps}
    groups = set(names.values())
    after = {}
    for entry in arguments.after:
        group, _, name = entry.partition(":")
        if group not in groups:
            raise ValueError(f"'{entry}' names no group of the steps")
        if name not in names:
            raise ValueError(f"'{entry}' names no step {name}")
        if names[name] == group:
            raise ValueError(f"group {group} cannot wait for its own step {name}")
        after.setdefault(group, []).append(name)
    # Keep the last value of each variable, as make would
    settings = {}
    for entry in arguments.settings:
        group, _, words = entry.partition(":")
        settings.setdefault(group, []).extend(words.split())
    for group, words in settings.items():
        last = {word.split("=")[0]: index for index, word in enumerate(words) if "=" in word}
        settings[group] = [word for index, word in enumerate(words)
                           if "=" not in word or last[word.split("=")[0]] == index]

    # Refuse groups that wait for each other
    def waits_on(group, seen):
        for name in after.get(group, []):
            other = names[name]
            if other in seen:
                raise ValueError(f"groups {' and '.join(sorted(seen))} wait for each other")
            waits_on(other, seen | {other})

    for group in groups:
        waits_on(group, {group})
    return Runner(arguments.make.split(), arguments.logs, settings, after, steps)


def main():
    parser = argparse.ArgumentParser(description="Run make targets in groups side by side.")
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--after", action="append", default=[], metavar="GROUP:STEP")
    parser.add_argument("--settings", action="append", default=[], metavar="GROUP:WORDS")
    parser.add_argument("steps", nargs="*", metavar="STEP:GROUP")
    arguments = parser.parse_args()
    try:
        runner = plan(arguments)
    except ValueError as error:
        print(f"ci: cannot run: {error}")
        print(f"ci: 0 passed, {max(len(arguments.steps), 1)} failed")
        return 1
    return runner.run()


if __name__ == "__main__":
    sys.exit(main())
