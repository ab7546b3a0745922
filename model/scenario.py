from dataclasses import dataclass, field

# Register widths of the staging fields, as written over APB
CONFIG_FIELDS = {
    "nprb": 9,
    "ports": 3,
    "mask": 14,
    "nid0": 16,
    "nid1": 16,
    "scid": 1,
    "group": 1,
    "eshift": 4,
    "ashift": 3,
    "enable": 1,
}

CONFIG_RESET = {
    "nprb": 273,
    "ports": 4,
    "mask": 0,
    "nid0": 0,
    "nid1": 0,
    "scid": 0,
    "group": 0,
    "eshift": 3,
    "ashift": 2,
    "enable": 0,
}

SOURCE_FIELDS = {"seed": 32, "noise": 5, "tone": 15}

# Bench timing fields and their ranges
TIMING_RANGES = {
    "lag": (0, 1),
    "lead": (16, 100_000),
    "spacing": (16, 100_000),
    "ahead": (1, 4),
    "est_hold": (0, 100_000),
}


class ScenarioError(Exception):
    pass


@dataclass
class Directive:
    line: int
    kind: str
    values: dict = field(default_factory=dict)
    flags: dict = field(default_factory=dict)


def parse_integer(text, line):
    try:
        return int(text, 0)
    except ValueError:
        raise ScenarioError(f"line {line}: '{text}' is not an integer") from None


def parse_fields(words, allowed, line, trailing=()):
    values = {}
    flags = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in trailing:
            flags[word] = True
            index += 1
            continue
        if word not in allowed:
            raise ScenarioError(f"line {line}: unknown field '{word}'")
        if index + 1 >= len(words):
            raise ScenarioError(f"line {line}: field '{word}' has no value")
        value = parse_integer(words[index + 1], line)
        if value < 0 or value >= (1 << allowed[word]):
            raise ScenarioError(f"line {line}: {word} {value} does not fit {allowed[word]} bits")
        values[word] = value
        index += 2
    return values, flags


def parse_symbol_flags(words, line):
    flags = {"drop": set(), "cut": {}, "extra": {}}
    for word in words:
        name, _, argument = word.partition("=")
        if name in ("nocheck", "lost", "nostrobe") and not argument:
            flags[name] = True
        elif name == "drop" and argument:
            panel = parse_integer(argument, line)
            if not 0 <= panel <= 3:
                raise ScenarioError(f"line {line}: panel {panel} out of range")
            flags["drop"].add(panel)
        elif name in ("cut", "extra") and ":" in argument:
            panel_text, _, count_text = argument.partition(":")
            panel = parse_integer(panel_text, line)
            count = parse_integer(count_text, line)
            if not 0 <= panel <= 3 or count < 1:
                raise ScenarioError(f"line {line}: bad {name} argument '{argument}'")
            flags[name][panel] = count
        else:
            raise ScenarioError(f"line {line}: unknown symbol flag '{word}'")
    return flags


def parse_timing(words, line):
    # Bench timing only; the outputs do not depend on it
    if not words or len(words) % 2:
        raise ScenarioError(f"line {line}: timing takes FIELD VALUE pairs")
    values = {}
    for name, text in zip(words[0::2], words[1::2]):
        if name in ("hold", "gaps"):
            panel_text, colon, count_text = text.partition(":")
            if not colon:
                raise ScenarioError(f"line {line}: {name} takes PANEL:COUNT")
            panel, count = parse_integer(panel_text, line), parse_integer(count_text, line)
            if not 0 <= panel <= 3 or count < 0 or (name == "gaps" and count > 99):
                raise ScenarioError(f"line {line}: bad {name} '{text}'")
            values[name] = (panel, count)
            continue
        if name not in TIMING_RANGES:
            raise ScenarioError(f"line {line}: unknown timing field '{name}'")
        value = parse_integer(text, line)
        low, high = TIMING_RANGES[name]
        if not low <= value <= high:
            raise ScenarioError(f"line {line}: timing {name} must be {low} to {high}")
        values[name] = value
    return values


def parse_scenario(text):
    directives = []
    for line_number, raw in enumerate(text.splitlines(), start=1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        kind, arguments = words[0], words[1:]

        if kind == "beams":
            if len(arguments) != 1:
                raise ScenarioError(f"line {line_number}: beams takes one value")
            count = parse_integer(arguments[0], line_number)
            if not 6 <= count <= 12:
                raise ScenarioError(f"line {line_number}: beams per port must be 6 to 12")
            if directives:
                raise ScenarioError(f"line {line_number}: beams must be the first directive")
            directives.append(Directive(line_number, kind, {"count": count}))

        elif kind == "source":
            values, _ = parse_fields(arguments, SOURCE_FIELDS, line_number)
            directives.append(Directive(line_number, kind, values))

        elif kind in ("stage", "config"):
            trailing = ("atstrobe",) if kind == "config" else ()
            values, flags = parse_fields(arguments, CONFIG_FIELDS, line_number, trailing)
            directives.append(Directive(line_number, kind, values, flags))

        elif kind == "clear":
            if arguments:
                raise ScenarioError(f"line {line_number}: clear takes no arguments")
            directives.append(Directive(line_number, kind))

        elif kind == "symbol":
            if len(arguments) < 2:
                raise ScenarioError(f"line {line_number}: symbol needs a slot and a symbol number")
            slot = parse_integer(arguments[0], line_number)
            symbol = parse_integer(arguments[1], line_number)
            if not 0 <= slot <= 19 or not 0 <= symbol <= 13:
                raise ScenarioError(f"line {line_number}: slot 0 to 19 and symbol 0 to 13")
            flags = parse_symbol_flags(arguments[2:], line_number)
            directives.append(Directive(line_number, kind, {"slot": slot, "symbol": symbol}, flags))

        elif kind == "reset":
            if not arguments or arguments[0] not in ("core", "apb", "both"):
                raise ScenarioError(f"line {line_number}: reset core, apb or both")
            flags = {}
            for word in arguments[1:]:
                if word not in ("during=commit", "during=symbol"):
                    raise ScenarioError(f"line {line_number}: unknown reset flag '{word}'")
                flags["during"] = word.partition("=")[2]
            directives.append(Directive(line_number, kind, {"domain": arguments[0]}, flags))

        elif kind == "timing":
            directives.append(Directive(line_number, kind, parse_timing(arguments, line_number)))

        elif kind == "errors":
            # ERR_COUNT as the bench reads it, which the model does not predict
            if len(arguments) != 1:
                raise ScenarioError(f"line {line_number}: errors takes one count")
            count = parse_integer(arguments[0], line_number)
            if not 0 <= count <= 0xFFFF:
                raise ScenarioError(f"line {line_number}: errors must be 0 to 65535")
            directives.append(Directive(line_number, kind, {"count": count}))

        elif kind == "idle":
            if len(arguments) != 1:
                raise ScenarioError(f"line {line_number}: idle takes a cycle count")
            directives.append(Directive(line_number, kind, {"cycles": parse_integer(arguments[0], line_number)}))

        else:
            raise ScenarioError(f"line {line_number}: unknown directive '{kind}'")
    return directives
