# Timing sessions in the router

import os
import shlex
import subprocess


class SessionError(Exception):
    pass


def run(command, script, settings, log_path, prefix):
    """Run one Tcl session, show its progress lines, and return the lines of its result file.

    command holds {script} where the script's path goes, as the make fragment gives it.
    """
    if "{script}" not in command:
        raise SessionError(f"the router command has no {{script}}: {command}")
    if not os.path.isfile(script):
        raise SessionError(f"cannot read {script}")
    result_path = settings["RESULT"]
    if os.path.exists(result_path):
        os.remove(result_path)
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in settings.items()})
    words = [word.replace("{script}", script) for word in shlex.split(command)]
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
        except OSError as error:
            raise SessionError(f"cannot start {words[0]}: {error}")
        errors = []
        for line in process.stdout:
            log.write(line)
            if line.startswith(("progress:", "FAIL:")):
                print(f"{prefix}: {line.split(':', 1)[1].strip()}", flush=True)
            if line.startswith(("Error", "[ERROR")):
                errors.append(line.strip())
        status = process.wait()
    if status != 0:
        last = f" ({errors[-1]})" if errors else ""
        raise SessionError(f"the session ended with exit code {status}{last}, see {log_path}")
    try:
        with open(result_path) as stream:
            lines = [line.split() for line in stream if line.strip()]
    except OSError:
        raise SessionError(f"the session wrote no result, see {log_path}")
    if not lines or lines[-1] != ["done"]:
        raise SessionError(f"the result {result_path} is cut short, see {log_path}")
    return lines[:-1]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SessionError(f"cannot read the number '{text}' in {where}")


def pairs(entries, what):
    """KEY=FILE options as a dictionary, one file a key."""
    found = {}
    for entry in entries:
        key, equal, value = entry.partition("=")
        if not equal or not key or not value:
            raise SessionError(f"--{what} wants KEY=FILE, not {entry}")
        if key in found:
            raise SessionError(f"--{what} names {key} twice")
        found[key] = value
    return found


def add_flat_options(parser):
    parser.add_argument("--slice-netlist", required=True, help="the slice's final netlist")
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist")
    parser.add_argument("--slice-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--top", default="hdrcache", help="top module (default hdrcache)")
    parser.add_argument("--instance", action="append", default=[],
                        help="slice instance, repeated (default u_slice0 to u_slice7)")
    parser.add_argument("--router", default=os.environ.get("ROUTER_COMMAND", ""),
                        help="router command line with {script} (default $ROUTER_COMMAND)")
    parser.add_argument("--work", required=True, help="folder for logs and results")


def flat_settings(arguments, corner):
    """Session settings of a flat run at one corner."""
    slice_spefs = pairs(arguments.slice_spef, "slice-spef")
    top_spefs = pairs(arguments.top_spef, "top-spef")
    for level, spefs in (("slice", slice_spefs), ("top", top_spefs)):
        if corner not in spefs:
            raise SessionError(f"no parasitics of the {level} for {corner}")
    instances = arguments.instance or [f"u_slice{index}" for index in range(8)]
    return {
        "SLICE_NETLIST": arguments.slice_netlist, "TOP_NETLIST": arguments.top_netlist, "TOP": arguments.top,
        "SLICE_SPEF": slice_spefs[corner], "TOP_SPEF": top_spefs[corner], "SLICE_INSTANCES": " ".join(instances),
        "CORNER": corner,
    }
