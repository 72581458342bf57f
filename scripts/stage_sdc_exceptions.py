"""Hold each stage's written constraints to the exceptions of the committed ones."""
import argparse
import functools
import itertools
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
EXCEPTION_WORD = re.compile(r"\b(" + "|".join(EXCEPTIONS) + r")\b")
CONTROL = {"if", "elseif", "else", "for", "foreach", "while", "proc", "namespace", "switch", "catch", "eval", "uplevel"}
QUERIES = {"get_cells": "cells", "get_pins": "pins", "get_ports": "ports", "get_clocks": "clocks", "get_nets": "nets"}
ROLES = ("from", "rise_from", "fall_from", "through", "rise_through", "fall_through", "to", "rise_to", "fall_to")
FLAGS = {
    "set_false_path": {"setup", "hold", "rise", "fall", "reset_path"},
    "set_multicycle_path": {"setup", "hold", "rise", "fall", "start", "end", "reset_path"},
    "set_max_delay": {"rise", "fall", "ignore_clock_latency", "reset_path"},
    "set_min_delay": {"rise", "fall", "ignore_clock_latency", "reset_path"},
}
ATOM_LIMIT = 2_000_000

# Known losses of the frozen 1.0 layout, applied only when named with --allow.
# Each passes exactly what it lists and fails if it finds nothing to pass.
ALLOWANCES = {
    "release-1.0-scan-swap": {
        "reason": (
            "In the 1.0 floorplan the scan swap re-made every plain flop, which "
            "dropped the five exceptions that named only such flops, and the "
            "committed constraints were read again in the same step. Every stage "
            "file of 1.0 holds all nine exceptions, so only the log lines pass."
        ),
        "logs": {
            "2_1_floorplan.log": {
                "count": 6,
                "names": ["u_csr.ack_err$_SDFF_PP0_", "u_reg_port.req_addr[0]$_DFF_P_", "u_rst_sync.released_n$_DFF_P_"],
            },
        },
    },
}


class CheckError(Exception):
    pass


# Tcl words: enough of the syntax to split commands and find substitutions

def split_commands(text, origin):
    """Commands as (line, words), each word a list of parts."""
    commands = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        while position < length and text[position] in " \t\r\n;":
            if text[position] == "\n":
                line += 1
            position += 1
        if position >= length:
            break
        if text[position] == "#":
            while position < length and text[position] != "\n":
                if text[position] == "\\" and position + 1 < length:
                    position += 1
                position += 1
            continue
        start_line = line
        words = []
        while position < length and text[position] not in "\n;":
            if text[position] in " \t\r":
                position += 1
                continue
            if text.startswith("\\\n", position):
                position += 2
                line += 1
                continue
            word, position, lines = read_word(text, position, origin, line)
            line += lines
            words.append(word)
        commands.append((start_line, words))
    return commands


def read_word(text, position, origin, line):
    parts = []
    lines = 0
    length = len(text)
    if text[position] == "{":
        body, end = match_close(text, position, "{", "}", origin, line)
        lines += body.count("\n")
        position = end
        if body == "*" and position < length and text[position] not in " \t\r\n;":
            parts.append(("expand", "*"))
        else:
            return [("brace", body)], position, lines
    quoted = position < length and text[position] == '"'
    if quoted:
        position += 1
    while position < length:
        char = text[position]
        if quoted and char == '"':
            position += 1
            break
        if not quoted and char in " \t\r\n;":
            break
        if char == "\\":
            if text.startswith("\\\n", position):
                if not quoted:
                    break
                lines += 1
                position += 2
                continue
            parts.append(("text", text[position + 1:position + 2]))
            position += 2
            continue
        if char == "[":
            body, end = match_close(text, position, "[", "]", origin, line)
            lines += body.count("\n")
            parts.append(("command", body))
            position = end
            continue
        if char == "$":
            match = re.match(r"\$(?:\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)(\([^)]*\))?)", text[position:])
            if match:
                name = match.group(1) or match.group(2)
                parts.append(("variable", name + (match.group(3) or "")))
                position += match.end()
                continue
        if char == "\n":
            lines += 1
        parts.append(("text", char))
        position += 1
    else:
        if quoted:
            raise CheckError(f"{origin}:{line}: unclosed quote")
    return parts, position, lines


def match_close(text, position, opening, closing, origin, line):
    depth = 0
    index = position
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if opening == "[" and char == "{":
            _, index = match_close(text, index, "{", "}", origin, line)
            continue
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return text[position + 1:index], index + 1
        index += 1
    raise CheckError(f"{origin}:{line}: unclosed {opening}")


def literal(word):
    if all(kind in ("text", "brace") for kind, _ in word):
        return "".join(value for _, value in word)
    return None


def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            item, position = match_close(text, position, "{", "}", "list", 0)
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            item = re.sub(r"\\(.)", r"\1", text[position:end])
            position = end
        items.append(item)
    return items


# Objects: (kind, pattern); a stage file names every object by its full name

def evaluate(word, variables, origin):
    objects = []
    for kind, value in word:
        if kind == "command":
            objects.extend(evaluate_command(value, variables, origin))
        elif kind == "variable":
            if value not in variables:
                raise CheckError(f"{origin}: ${value} is not a plain object query set at the top level")
            objects.extend(variables[value])
        elif kind == "brace" or (kind == "text" and value.strip()):
            raise CheckError(f"{origin}: expected objects, found {value!r}")
    return objects


def evaluate_command(text, variables, origin):
    commands = split_commands(text, origin)
    if len(commands) != 1:
        raise CheckError(f"{origin}: cannot read [{text}]")
    _, words = commands[0]
    name = literal(words[0])
    if name == "list":
        objects = []
        for word in words[1:]:
            objects.extend(evaluate(word, variables, origin))
        return objects
    if name in QUERIES:
        patterns = []
        for word in words[1:]:
            value = literal(word)
            if value is None:
                raise CheckError(f"{origin}: {name} takes a computed argument in [{text}]")
            if value.startswith("-"):
                raise CheckError(f"{origin}: {name} {value} is not read by this check")
            patterns.extend(tcl_list(value))
        if not patterns:
            raise CheckError(f"{origin}: {name} names nothing in [{text}]")
        return [(QUERIES[name], pattern) for pattern in patterns]
    raise CheckError(f"{origin}: [{text}] is not an object query")


class PathException:
    """One exception command: signature and object lists by role, in order."""

    def __init__(self, command, flags, value, roles, origin):
        self.command = command
        self.flags = frozenset(flags)
        self.value = value
        self.roles = roles
        self.origin = origin

    @property
    def signature(self):
        return (self.command, self.flags, self.value, tuple(role for role, _ in self.roles))

    def text(self):
        words = [self.command] + [f"-{flag}" for flag in sorted(self.flags)]
        for role, objects in self.roles:
            names = " ".join(sorted({pattern for _, pattern in objects}))
            kinds = sorted({kind for kind, _ in objects})
            words.append(f"-{role} {'/'.join(kinds)}:{{{names}}}")
        if self.value is not None:
            words.append(self.value)
        return " ".join(words)

    def atoms(self):
        lists = [sorted(set(objects)) for _, objects in self.roles]
        total = 1
        for objects in lists:
            total *= len(objects)
        if total > ATOM_LIMIT:
            raise CheckError(f"{self.origin}: {self.command} covers {total} object pairs, too many to compare")
        return {(self.signature, combination) for combination in itertools.product(*lists)}


def read_exception(command, words, variables, origin):
    flags = set()
    value = None
    roles = []
    index = 0
    while index < len(words):
        word = words[index]
        option = literal(word)
        if option is not None and option.startswith("-") and not re.fullmatch(r"-[0-9.]+", option):
            name = option[1:]
            if name in ROLES:
                if index + 1 >= len(words):
                    raise CheckError(f"{origin}: {option} without objects")
                objects = evaluate(words[index + 1], variables, origin)
                if not objects:
                    raise CheckError(f"{origin}: {option} names nothing")
                roles.append((name, objects))
                index += 2
                continue
            if name in FLAGS[command]:
                flags.add(name)
                index += 1
                continue
            if name == "comment":
                index += 2
                continue
            raise CheckError(f"{origin}: {command} option {option} is not read by this check")
        if option is None or value is not None or command == "set_false_path":
            raise CheckError(f"{origin}: {command} has an argument that this check cannot read")
        try:
            number = float(option)
        except ValueError:
            raise CheckError(f"{origin}: {command} value {option!r} is not a number")
        value = f"{number:.4f}"
        index += 1
    if command != "set_false_path" and value is None:
        raise CheckError(f"{origin}: {command} without a value")
    if not roles:
        raise CheckError(f"{origin}: {command} names no objects")
    return PathException(command, flags, value, roles, origin)


def read_constraints(path, committed):
    """Exceptions of a constraint file. In a committed file a variable that an
    exception names must be set once at the top level from an object query, and
    no exception may stand inside a condition or loop, since its objects would
    then depend on the run."""
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    variables = {}
    unsure = set()
    exceptions = []
    for line, words in split_commands(text, str(path)):
        origin = f"{path.name}:{line}"
        name = literal(words[0]) if words else None
        if name in EXCEPTIONS:
            exceptions.append(read_exception(name, words[1:], {k: v for k, v in variables.items() if k not in unsure}, origin))
            continue
        if name in CONTROL:
            body = " ".join("".join(value for _, value in word) for word in words[1:])
            if EXCEPTION_WORD.search(body):
                raise CheckError(f"{origin}: an exception inside {name} cannot be checked")
            unsure.update(re.findall(r"\b(?:set|lappend|append|unset)\s+([A-Za-z0-9_:]+)", body))
            continue
        if name == "set" and len(words) == 3 and committed:
            variable = literal(words[1])
            if variable is None:
                continue
            if variable in variables or variable in unsure:
                unsure.add(variable)
                continue
            try:
                variables[variable] = evaluate(words[2], {}, origin)
            except CheckError:
                unsure.add(variable)
            continue
        if name in ("lappend", "append", "unset") and len(words) > 1:
            variable = literal(words[1])
            if variable:
                unsure.add(variable)
            continue
        for word in words:
            for kind, value in word:
                if kind in ("command", "brace") and EXCEPTION_WORD.search(value):
                    raise CheckError(f"{origin}: an exception inside {name} cannot be checked")
    return exceptions


# Matching a written object against a committed one

@functools.lru_cache(maxsize=None)
def pattern_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def pattern_match(name, pattern):
    return pattern_regex(pattern).fullmatch(name) is not None


def object_match(written, committed):
    written_kind, name = written
    committed_kind, pattern = committed
    if written_kind == committed_kind:
        return pattern_match(name, pattern)
    # a cell may come back as its pins
    if written_kind == "pins" and committed_kind == "cells" and "/" in name:
        return pattern_match(name.rsplit("/", 1)[0], pattern)
    return False


def explains(exception, atom):
    signature, objects = atom
    if signature != exception.signature:
        return False
    return all(any(object_match(written, committed) for committed in role_objects)
               for written, (_, role_objects) in zip(objects, exception.roles))


class Stage:
    def __init__(self, path):
        self.path = Path(path)
        self.exceptions = read_constraints(self.path, committed=False)
        self.atoms = set()
        for exception in self.exceptions:
            self.atoms |= exception.atoms()


def covered_patterns(exception, stage):
    """Pattern combinations of a committed exception that no written atom reaches."""
    missing = []
    for combination in itertools.product(*[objects for _, objects in exception.roles]):
        found = any(
            atom[0] == exception.signature
            and all(object_match(written, committed) for written, committed in zip(atom[1], combination))
            for atom in stage.atoms
        )
        if not found:
            missing.append(combination)
    return missing


def check_stage(stage, committed, reference):
    failures = []
    for exception in committed:
        losses = []
        for combination in covered_patterns(exception, stage):
            losses.append("no object of " + ", ".join(f"{kind}:{pattern}" for kind, pattern in combination))
        if reference is not None:
            expected = {atom for atom in reference.atoms if explains(exception, atom)}
            lost = sorted(expected - stage.atoms)
            if lost:
                names = sorted({name for _, objects in lost for _, name in objects})
                losses.append(f"{len(lost)} of {len(expected)} object pairs of {reference.path.name} "
                              f"(first {', '.join(names[:3])})")
        if losses:
            failures.append(f"lacks {exception.text()} ({exception.origin}): " + "; ".join(losses))
    for atom in sorted(stage.atoms):
        if not any(explains(exception, atom) for exception in committed):
            command, flags, value, roles = atom[0]
            objects = ", ".join(f"-{role} {kind}:{name}" for role, (kind, name) in zip(roles, atom[1]))
            failures.append(f"holds an exception that the committed constraints lack: {command} "
                            f"{' '.join('-' + flag for flag in sorted(flags))} {objects} {value or ''}".strip())
    return failures


def check_log(path, pattern, allowances):
    path = Path(path)
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = [line for line in lines if pattern.search(line)]
    if not found:
        return [], []
    for allowance in allowances:
        rule = allowance["logs"].get(path.name)
        if rule is None:
            continue
        if len(found) == rule["count"] and all(any(name in line for name in rule["names"]) for line in found):
            allowance["used"] = True
            return [], [f"allowed ({allowance['name']}): {len(found)} lines in {path.name}. {allowance['reason']}"]
    return [f"{path.name}: {line.strip()[:240]}" for line in found], []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="*", help="constraint files written by the layout stages")
    parser.add_argument("--constraints", action="append", required=True,
                        help="committed constraints of the mode that the stage files carry")
    parser.add_argument("--other-mode", action="append", default=[],
                        help="committed constraints of a mode that no stage file carries; any exception there fails")
    parser.add_argument("--reference", help="stage file whose objects every later stage must keep")
    parser.add_argument("--log", action="extend", nargs="+", default=[], help="stage logs to search for --messages")
    parser.add_argument("--messages", help="regular expression of log messages that mean a constraint lost its objects")
    parser.add_argument("--allow", action="append", default=[], choices=sorted(ALLOWANCES),
                        help="a known loss of the frozen 1.0 layout, named in this check")
    parser.add_argument("--list", action="store_true", help="print the committed exceptions and stop")
    arguments = parser.parse_args()

    try:
        committed = []
        for path in arguments.constraints:
            committed.extend(read_constraints(path, committed=True))
        if not committed:
            raise CheckError("the committed constraints hold no exception")
        for path in arguments.other_mode:
            other = read_constraints(path, committed=True)
            if other:
                raise CheckError(f"{path} holds {len(other)} exceptions, which no stage file carries to compare")
        if arguments.list:
            for exception in committed:
                print(f"{exception.origin}: {exception.text()}")
            return 0
        if not arguments.stages and not arguments.log:
            raise CheckError("no stage file or log given")
        if arguments.log and not arguments.messages:
            raise CheckError("--log needs --messages")

        allowances = [dict(ALLOWANCES[name], name=name, used=False) for name in arguments.allow]
        reference = Stage(arguments.reference) if arguments.reference else None

        failed = 0
        passed = 0
        for path in arguments.stages:
            stage = Stage(path)
            failures = check_stage(stage, committed, reference)
            if failures:
                failed += 1
                print(f"FAIL {stage.path.name}: {len(stage.exceptions)} written commands")
                for failure in failures:
                    print(f"  {failure}")
            else:
                passed += 1
                print(f"PASS {stage.path.name}: all {len(committed)} committed exceptions, "
                      f"{len(stage.exceptions)} written commands")
        if arguments.log:
            pattern = re.compile(arguments.messages)
            for path in arguments.log:
                failures, notes = check_log(path, pattern, allowances)
                for note in notes:
                    print(f"  {note}")
                if failures:
                    failed += 1
                    print(f"FAIL {Path(path).name}: a constraint named nothing or lost its objects")
                    for failure in failures:
                        print(f"  {failure}")
                else:
                    passed += 1
        for allowance in allowances:
            if not allowance["used"]:
                failed += 1
                print(f"FAIL allowance {allowance['name']} found no loss to pass")
        print(f"stage constraints: {passed} passed, {failed} failed")
        return 1 if failed else 0
    except CheckError as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
