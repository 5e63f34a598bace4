"""Session results of the timing checks"""

import os
import re

SPEF_WARNING = re.compile(r"^\[WARNING (STA-\d+)\] (\S+\.spef): (.*)$")
MISSING_NODE = re.compile(r"^net \S+ has no (?:pin|node) (\S+):(\S+)\.$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class SessionError(Exception):
    pass


def antenna_cells(entries):
    """Antenna diode instances of each level's DEF, from LEVEL=PATH entries."""
    cells = {}
    for entry in entries or []:
        level, path = entry.split("=", 1)
        if not os.path.isfile(path):
            raise SessionError(f"missing layout {path}")
        names = set()
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = COMPONENT.match(line)
                    if match and "antenna" in match.group(2):
                        names.add(match.group(1))
        cells[level] = names
    return cells


def read_session(directory, run, check, antennas=None):
    """Records of one session, after its exit code and log are checked."""
    log = os.path.join(directory, f"{run}.log")
    for path in (log, f"{log}.rc", os.path.join(directory, f"{run}.txt")):
        if not os.path.isfile(path):
            raise SessionError(f"{run}: missing {path}")
    with open(f"{log}.rc") as handle:
        code = handle.read().strip()
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if line.startswith(f"{check}: FAIL")]
    if code == "124":
        raise SessionError(f"{run}: timed out")
    if code != "0" or failures:
        reason = failures[0][len(check) + 2:] if failures else f"exit code {code}, last line: {lines[-1] if lines else ''}"
        raise SessionError(f"{run}: {reason}")

    # The netlists leave out physical cells, so the SPEF names the antenna
    # diodes of its level's layout on their nets. Every other parasitics
    # warning fails the run.
    diodes = set()
    for line in lines:
        match = SPEF_WARNING.match(line)
        if not match:
            continue
        level = os.path.basename(match.group(2)).split(".")[0]
        node = MISSING_NODE.match(match.group(3))
        if not node or node.group(1) not in (antennas or {}).get(level, set()):
            raise SessionError(f"{run}: parasitics warning: {line}")
        diodes.add((level, node.group(1)))

    records = []
    with open(os.path.join(directory, f"{run}.txt")) as handle:
        for line in handle:
            records.append(line.rstrip("\n").split("\t"))
    if not records or records[-1] != ["done"]:
        raise SessionError(f"{run}: the results end before 'done'")
    return records, len(diodes)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise SessionError(f"unparsed {what}: {text}") from None
