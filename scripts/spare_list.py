"""Reading the spare list that the layout's spare stage writes."""

import re
from pathlib import Path

SPARE_TYPES = {"nand2", "nor2", "inv", "buf", "aoi22", "oai22", "ao22", "xor2", "hb", "flop", "tielo", "tiehi"}
FLIP_FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")


class SpareListError(Exception):
    pass


def read_spare_flops(path):
    """The flip-flops of a spare list, {instance: master}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SpareListError(f"can't read the spare list {path}: {error.strerror or error}")
    except UnicodeDecodeError:
        raise SpareListError(f"can't read the spare list {path}: it is not text")
    names = set()
    flops = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        try:
            name, master, kind, cluster, x, y = fields
            int(cluster)
            float(x)
            float(y)
        except ValueError:
            raise SpareListError(f"{path}:{number}: unparsed line: {line.strip()}")
        if kind not in SPARE_TYPES or "/" in name:
            raise SpareListError(f"{path}:{number}: unparsed line: {line.strip()}")
        if (kind == "flop") != bool(FLIP_FLOP.match(master)):
            raise SpareListError(f"{path}:{number}: {name} of type {kind} has the master {master}")
        if name in names:
            raise SpareListError(f"{path}:{number}: {name} is listed twice")
        names.add(name)
        if kind == "flop":
            flops[name] = master
    if not names:
        raise SpareListError(f"the spare list {path} names no cell")
    if not flops:
        raise SpareListError(f"the spare list {path} names no flip-flop")
    return flops
