#!/usr/bin/env python3
"""Sign off independent configurations side by side, then run their own checks.

    signoff_lanes.py --lanes 3 --jobs 4 --times build/signoff_lanes.rst \
        --config dpd-mbist=signoff/dpd_mbist.toml,build/mbist/flow/logs,own-checks-mbist ...

Each --config names a configuration, its sign-off file, the folder for its
logs and status files, and the make target of its own checks. The sign-off
runs start in the order given, at most --lanes at a time, each as
`signoff run FILE -j JOBS [FLAGS]`, with its output in LOGS/signoff.log and
its exit code in LOGS/signoff.status. Sign-off writes each run into its own
folder (build/signoff/NAME), so runs of different configurations share no
output.

The own checks run one at a time, beside the sign-off runs still going, in
the order in which the sign-off runs end, since some of them read their
configuration's sign-off reports (the view check). Their output goes to
LOGS/own_checks.log and their exit code to LOGS/own_checks.status.

The script prints each run's verdict line as it ends, writes the start, end
and length of every run to --times, and exits 1 if any run or check failed,
had no verdict line, or did not end. `--self-test` runs the scheduler on
stand-in commands and must see a failing stand-in reported as a failure.
"""

import argparse
import os
import shlex
import subprocess
import sys
import tempfile
import time


def parse_config(text):
    try:
        name, rest = text.split("=", 1)
        toml, logs, target = rest.split(",")
    except ValueError:
        raise argparse.ArgumentTypeError(f"--config {text!r}: give NAME=FILE,LOGS,TARGET")
    return {"name": name, "toml": toml, "logs": logs, "target": target}


def stamp(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


def last_line(path, prefix):
    """The last line of a log that starts with prefix, or None."""
    found = None
    try:
        with open(path, errors="replace") as log:
            for line in log:
                if line.startswith(prefix):
                    found = line.rstrip("\n")
    except OSError:
        return None
    return found


class Lanes:
    def __init__(self, configs, lanes, signoff_cmd, own_cmd, out=sys.stdout):
        self.configs = configs
        self.lanes = lanes
        self.signoff_cmd = signoff_cmd
        self.own_cmd = own_cmd
        self.out = out
        self.rows = []

    def say(self, text):
        print(f"signoff-lanes {stamp(time.time())}: {text}", file=self.out, flush=True)

    def start(self, config, kind, argv):
        os.makedirs(config["logs"], exist_ok=True)
        log = open(os.path.join(config["logs"], f"{kind}.log"), "w")
        proc = subprocess.Popen(argv, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        log.close()
        self.say(f"{config['name']}: {kind} started: {shlex.join(argv)}")
        return {"config": config, "kind": kind, "proc": proc, "start": time.time()}

    def finish(self, run):
        code = run["proc"].returncode
        end = time.time()
        config = run["config"]
        log = os.path.join(config["logs"], f"{run['kind']}.log")
        if run["kind"] == "signoff":
            # Only SIGNOFF PASS is signed off; SIGNOFF OPEN exits 0 too
            verdict = last_line(log, "SIGNOFF ")
            if verdict is None:
                verdict = "no SIGNOFF verdict line in the log"
                code = code or 1
            elif not verdict.startswith("SIGNOFF PASS "):
                code = code or 1
        else:
            verdict = f"make {config['target']} exit {code}"
        with open(os.path.join(config["logs"], f"{run['kind']}.status"), "w") as status:
            status.write(f"{code}\n")
        self.rows.append({"name": config["name"], "kind": run["kind"], "start": run["start"], "end": end,
                          "code": code, "verdict": verdict})
        self.say(f"{config['name']}: {run['kind']} exit {code} after {(end - run['start']) / 60:.1f} min: {verdict}")
        return code

    def run(self):
        began = time.time()
        waiting = list(self.configs)
        signing = []
        signed = []
        checking = None
        failed = False
        while waiting or signing or signed or checking:
            while waiting and len(signing) < self.lanes:
                config = waiting.pop(0)
                signing.append(self.start(config, "signoff", self.signoff_cmd(config)))
            for run in list(signing):
                if run["proc"].poll() is not None:
                    signing.remove(run)
                    failed |= self.finish(run) != 0
                    signed.append(run["config"])
            if checking is not None and checking["proc"].poll() is not None:
                failed |= self.finish(checking) != 0
                checking = None
            if checking is None and signed:
                config = signed.pop(0)
                checking = self.start(config, "own_checks", self.own_cmd(config))
            time.sleep(self.poll_s)
        self.wall = time.time() - began
        self.say(f"every run ended after {self.wall / 60:.1f} min of wall time")
        return failed

    poll_s = 10


def write_times(path, rows, wall, lanes, jobs, commit):
    with open(path, "w") as out:
        out.write(f"Sign-off runs side by side ({lanes} at a time, -j {jobs} each), written by "
                  f"scripts/signoff_lanes.py at {commit}\n\n")
        out.write("=====================  ==========  ========  ========  =======  ====  ========================\n")
        out.write("configuration          run         start     end       minutes  exit  verdict\n")
        out.write("=====================  ==========  ========  ========  =======  ====  ========================\n")
        for row in sorted(rows, key=lambda r: r["start"]):
            out.write(f"{row['name']:<21}  {row['kind']:<10}  {stamp(row['start'])}  {stamp(row['end'])}  "
                      f"{(row['end'] - row['start']) / 60:7.1f}  {row['code']:>4}  {row['verdict']}\n")
        out.write("=====================  ==========  ========  ========  =======  ====  ========================\n\n")
        out.write(f"Wall time from the first sign-off run's start to the last check's end: {wall / 60:.1f} minutes.\n")


def self_test():
    """Run the scheduler on stand-ins: a failing sign-off, one without a verdict, an open one, a failing own check."""
    with tempfile.TemporaryDirectory() as tmp:
        configs = [parse_config(f"{name}=x.toml,{tmp}/{name},{name}") for name in ("good", "bad", "mute", "open", "checkbad")]
        script = {"good": "echo 'SIGNOFF PASS good: 1 passed'",
                  "bad": "echo 'SIGNOFF FAIL bad: 1 failed'; exit 1",
                  "mute": "echo 'nothing'",
                  "open": "echo 'SIGNOFF OPEN open: 1 pending'",
                  "checkbad": "echo 'SIGNOFF PASS checkbad: 1 passed'"}
        own = {"checkbad": "exit 1"}

        def signoff_cmd(config):
            return ["bash", "-c", "sleep 0.3; " + script[config["name"]]]

        def own_cmd(config):
            return ["bash", "-c", own.get(config["name"], "true")]

        sink = open(os.devnull, "w")
        lanes = Lanes(configs, 2, signoff_cmd, own_cmd, out=sink)
        lanes.poll_s = 0.1
        failed = lanes.run()
        sink.close()
        codes = {(r["name"], r["kind"]): r["code"] for r in lanes.rows}
        expected = {("good", "signoff"): 0, ("bad", "signoff"): 1, ("mute", "signoff"): 1, ("open", "signoff"): 1, ("open", "own_checks"): 0,
                    ("checkbad", "signoff"): 0, ("good", "own_checks"): 0, ("bad", "own_checks"): 0,
                    ("mute", "own_checks"): 0, ("checkbad", "own_checks"): 1}
        if not failed or codes != expected:
            print(f"signoff-lanes self-test: FAIL, failed={failed}, codes={codes}")
            return 1
        statuses = {name: open(f"{tmp}/{name}/signoff.status").read().strip() for name in ("good", "bad")}
        if statuses != {"good": "0", "bad": "1"}:
            print(f"signoff-lanes self-test: FAIL, status files {statuses}")
            return 1
    print("signoff-lanes self-test: pass (a failing run, a run without a verdict, an open run and a failing own check are failures)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", type=parse_config, action="append", default=[])
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--make", default="make")
    parser.add_argument("--flags", default="", help="more arguments of every sign-off run")
    parser.add_argument("--times", help="table of the runs' times")
    parser.add_argument("--commit", default="an unnamed commit")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.config or args.lanes < 1 or args.jobs < 1:
        parser.error("give at least one --config, and --lanes and --jobs of 1 or more")

    def signoff_cmd(config):
        return shlex.split(args.signoff) + ["run", config["toml"], "-j", str(args.jobs)] + shlex.split(args.flags)

    def own_cmd(config):
        return shlex.split(args.make) + ["--no-print-directory", config["target"]]

    lanes = Lanes(args.config, args.lanes, signoff_cmd, own_cmd)
    failed = lanes.run()
    if args.times:
        write_times(args.times, lanes.rows, lanes.wall, args.lanes, args.jobs, args.commit)
    for row in sorted(lanes.rows, key=lambda r: (r["name"], r["kind"])):
        if row["kind"] == "signoff":
            print(row["verdict"])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
