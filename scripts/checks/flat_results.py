# Flat timing results

import csv
import pathlib


class Missing(Exception):
    pass


# Read the status of every session
def sessions(folder):
    path = pathlib.Path(folder) / "sessions.txt"
    if not path.exists():
        raise Missing(f"{path} is missing: the flat sessions did not run")
    found = {}
    for line in path.read_text().splitlines():
        name, _, status = line.partition(" ")
        if not status:
            raise Missing(f"{path}: cannot parse '{line}'")
        found[name] = status
    return found


# Give a session's folder once it has completed
def session(folder, name):
    status = sessions(folder).get(name)
    if status is None:
        raise Missing(f"session {name} was not run")
    if status != "complete":
        raise Missing(f"session {name} {status}; see {pathlib.Path(folder) / name.replace(':', '_')}/session.log")
    path = pathlib.Path(folder) / name.replace(":", "_")
    if not (path / "done.txt").exists():
        raise Missing(f"session {name} left no done.txt")
    return path


# Read a summary of key and value lines
def summary(path, keys):
    values = {}
    for line in (path / "summary.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    for key in keys:
        if key not in values:
            raise Missing(f"{path}/summary.txt has no {key}")
    return values


# Read a table, with every named column a number
def table(path, numbers):
    if not path.exists():
        raise Missing(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        for column in numbers:
            value = row.get(column)
            if value is None:
                raise Missing(f"{path} has no column {column}")
            if value == "":
                row[column] = None
                continue
            try:
                row[column] = float(value)
            except ValueError:
                raise Missing(f"{path} line {number}: cannot parse {column} '{value}'")
    return rows
