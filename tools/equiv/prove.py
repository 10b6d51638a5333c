# Equivalence of a level's last netlist with its RTL

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {
    0: "equivalent",
    1: "NOT equivalent",
    2: "no answer (undecided or out of budget)",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "eqcheck could not run",
}


def say(level, text):
    print(f"equiv: {level}: {text}", flush=True)


# Exit 10 where the script itself fails, apart from eqcheck's exits 1 to 5
def fail(level, text, code=10):
    say(level, f"FAIL {text}")
    sys.exit(code)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def tail(path, lines=15):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


def choose_netlist(args):
    # Take the newest layout product, a netlist before a database of the same age
    # The flow's own netlists and databases from synthesis (1_*) are skipped.
    layout = [(os.path.getmtime(path), 1, path) for path in args.final if os.path.isfile(path)]
    if os.path.isdir(args.results):
        for name in os.listdir(args.results):
            if name.endswith((".odb", ".v")) and not name.startswith("1_"):
                path = os.path.join(args.results, name)
                layout.append((os.path.getmtime(path), int(name.endswith(".v")), path))
    if layout:
        return max(layout)[2]
    if os.path.isfile(args.synth):
        return args.synth
    return None


def write_from_database(level, args, database, netlist):
    # Write the database's netlist without physical-only cells
    log_path = os.path.join(args.work, "write_" + os.path.splitext(os.path.basename(netlist))[0] + ".log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    os.environ["DESIGN_DB"] = os.path.abspath(database)
    os.environ["NETLIST"] = netlist
    code = run([args.layout, "-threads", str(args.threads), "-exit", script], log_path)
    if code != 0 or not os.path.isfile(netlist):
        print(tail(log_path))
        fail(level, f"could not write the netlist of {database} (see {log_path})")


def remove_ports(level, text, top, ports):
    # Drop the ports from the module header
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(level, f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(level, f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start()] + f"module {top}(" + ", ".join(kept) + ");" + text[header.end():]

    # Turn each declaration into a wire, so that its drivers stay inside
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            fail(level, f"the netlist declares the output {port} more than once or not plainly")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            text = declaration.sub("", text)
        else:
            text = declaration.sub(r"\1wire\2" + port + ";", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--results", default="")
    parser.add_argument("--final", action="append", default=[])
    parser.add_argument("--netlist", default="", help="prove this netlist instead of the flow's last one")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--layout", default="laypnr")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--hints-from", default="",
                        help="prove this earlier netlist or database of the same layout first, and give its certificate to the search as hints")
    parser.add_argument("--stages", default="",
                        help="the inner stages of a synthesis run, given to the search as hints")
    parser.add_argument("--stages-netlist", default="",
                        help="the netlist of the run that wrote --stages, which must equal --synth")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    level = args.top

    # Choose the netlist
    netlist = args.netlist or choose_netlist(args)
    if args.netlist and not os.path.isfile(args.netlist):
        fail(level, f"no netlist {args.netlist}")
    if not netlist:
        fail(level, "no netlist to prove: run synthesis or the flow first")
    if args.netlist:
        kind = "given netlist"
    elif os.path.isfile(args.synth) and os.path.samefile(netlist, args.synth):
        kind = "synthesized netlist"
    elif netlist.endswith(".odb"):
        kind = "netlist of the database " + os.path.basename(netlist)
    else:
        kind = "layout netlist"
    say(level, f"proving the {kind}: {netlist} ({stamp(netlist)})")

    # Work in the real folder, with the inputs one folder below
    # eqcheck refuses paths through a symbolic link, and build/ is one.
    args.work = os.path.realpath(args.work)
    if os.path.realpath(netlist).startswith(args.work + os.sep):
        fail(level, f"the netlist lies in the working folder {args.work}, which is emptied first")
    inputs = os.path.join(args.work, "in")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(inputs)

    # Write the reference from the RTL
    say(level, f"writing the reference from {len(args.rtl)} RTL files")
    reference = os.path.join(inputs, "reference.v")
    findings = os.path.join(inputs, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings]
    for library in args.lib:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    log_path = os.path.join(args.work, "reference.log")
    if run(command + args.rtl, log_path) != 0 or not os.path.isfile(reference + ".boxes"):
        print(tail(log_path))
        fail(level, f"the reference could not be written (see {log_path})")

    # Report the x values and open cases of the reference
    with open(findings) as handle:
        loose = [line.strip() for line in handle if line.split(" ", 1)[0] in ("x", "z", "undriven", "full_case", "parallel_case", "stop")]
    for line in loose:
        say(level, f"reference finding, which the netlist must meet for any value of its x: {line}")

    # Copy the netlist, and the netlist that gives the hints
    copy_netlist(level, args, netlist, os.path.join(inputs, "netlist.v"))
    if args.hints_from:
        if not os.path.isfile(args.hints_from):
            fail(level, f"no netlist or database {args.hints_from} to give the hints")
        say(level, f"the hints come from the proof of {args.hints_from} ({stamp(args.hints_from)})")
        copy_netlist(level, args, args.hints_from, os.path.join(inputs, "hints.v"))

    # Copy the synthesis stages, with the black boxes' ports in each file
    # The stages instantiate the boxes, which they do not define, and the
    # search reads each file alone. They guide only if they come from the
    # synthesis whose netlist the layout started from.
    if args.stages:
        if not os.path.isdir(args.stages):
            fail(level, f"no synthesis stages {args.stages}")
        if not args.stages_netlist or not os.path.isfile(args.stages_netlist) or not os.path.isfile(args.synth):
            fail(level, "the stages need --stages-netlist and --synth to compare")
        if not filecmp.cmp(args.stages_netlist, args.synth, shallow=False):
            fail(level, f"the run that wrote the stages gave another netlist than {args.synth}")
        with open(reference + ".boxes") as handle:
            boxes = handle.read()
        stages = os.path.join(args.work, "stages")
        os.makedirs(stages)
        files = 0
        for name in sorted(os.listdir(args.stages)):
            source = os.path.join(args.stages, name)
            if not os.path.isfile(source):
                continue
            with open(source, errors="replace") as handle:
                text = handle.read()
            if name.endswith(".v"):
                text += "\n" + boxes
                files += 1
            with open(os.path.join(stages, name), "w") as handle:
                handle.write(text)
        if files == 0:
            fail(level, f"the stages folder {args.stages} holds no Verilog")
        say(level, f"the hints come from {files} stages of the synthesis of {args.synth}")

    # Write the job from the level's template
    with open(args.template) as handle:
        job = handle.read()
    values = {
        "TOP": args.top,
        "LIBERTY": "[" + ", ".join(f"'{library}'" for library in args.lib) + "]",
        "THREADS": str(args.threads),
        "WALL": str(args.wall),
    }
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z]+@", job)
    if left:
        fail(level, f"the template {args.template} holds unknown fields {left}")
    if "'in/netlist.v'" not in job:
        fail(level, f"the template {args.template} does not name in/netlist.v")

    hints = []

    # Prove the netlist that gives the hints, and keep its certificate
    # The search takes the certificate's relations between registers as
    # hints only: nothing in them is believed, so the claim of the second
    # proof is the same as without them.
    if args.hints_from:
        certificate = os.path.join(args.work, "hints")
        write_job(args.work, "hints_job.yaml", job.replace("'in/netlist.v'", "'in/hints.v'").replace("'eqcheck.log'", "'hints.log'").replace("'report.json'", "'hints_report.json'"))
        prove(level, args, "hints_job.yaml", "hints.out", args.hints_from, ["--keep", certificate])
        hints.append(certificate)

    if args.stages:
        hints.append(stages)
    if hints:
        job += "\n# Hints for the search, none of which is believed\n"
        job += "hints: [" + ", ".join(f"'{path}'" for path in hints) + "]\n"

    # Prove the netlist
    write_job(args.work, "job.yaml", job)
    prove(level, args, "job.yaml", "eqcheck.out", netlist, [])


# Write a job file into the working folder
def write_job(work, name, text):
    with open(os.path.join(work, name), "w") as handle:
        handle.write(text)


# Run one proof, and pass on exit 0 alone
def prove(level, args, job_name, out_name, netlist, options):
    say(level, f"running eqcheck on {args.threads} threads, at most {args.wall} s: {netlist}")
    start = time.time()
    log_path = os.path.join(args.work, out_name)
    code = run(["eqcheck", "--config", job_name] + options, log_path, cwd=args.work)
    seconds = time.time() - start
    verdict = [line.strip() for line in open(log_path, errors="replace") if "Verdict:" in line]
    if verdict:
        say(level, verdict[-1].split("Verdict:", 1)[1].strip())

    # Fail with eqcheck's own exit
    meaning = VERDICTS.get(code, f"unknown exit {code}")
    if code != 0:
        print(tail(log_path))
        fail(level, f"eqcheck exit {code}, {meaning}, after {seconds:.0f} s (see {args.work})", code if code > 0 else 5)
    say(level, f"PASS: {netlist} is {meaning} to the RTL ({seconds:.0f} s)")


# Copy a netlist, or write one from a database, for the job
def copy_netlist(level, args, netlist, copy):
    if netlist.endswith(".odb"):
        say(level, f"writing the netlist from the database {os.path.basename(netlist)}")
        write_from_database(level, args, netlist, copy)
        source = copy
    else:
        source = netlist
    with open(source) as handle:
        text = handle.read()

    # Drop taps, fillers and decaps, which have no connections
    # The job guesses nothing, so it would refuse cells without a function.
    physical = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
    text, dropped = physical.subn("", text)
    if dropped:
        say(level, f"dropping {dropped} taps, fillers and decaps from the copy of {os.path.basename(netlist)}")

    # Take the scan outputs off
    if args.remove_port:
        say(level, "taking " + ", ".join(args.remove_port) + f" off the copy of {os.path.basename(netlist)}")
        text = remove_ports(level, text, args.top, args.remove_port)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
