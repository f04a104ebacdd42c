"""Read the patch list of a metal-only fix: the spares that it uses, the pins that it moves and the clocks of its flops."""

import re

# A word is a run of characters without blanks or quotes, or a quoted text without quotes in it.
# Backslashes stay as written, since the names are those of the DEF.
WORD = re.compile(r'"([^"]*)"(?=\s|$)|([^\s"]+)(?=\s|$)')


class PatchListError(Exception):
    pass


def split_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = WORD.match(text, position)
        if not match:
            return None
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
        position = match.end()
    return words


def read(path, prefix="spare", islands=None):
    """Spares by instance, rewired pins and clocks of the list, with the line that gave each. With
    islands given, a spare of any other island is refused."""
    spare_name = re.compile(rf"^{re.escape(prefix)}_(.+)_(\d+)$")
    spares = {}
    rewires = {}
    clocks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PatchListError(f"patch list {path} cannot be read: {error.strerror}") from None

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = split_words(text)
        if not words:
            raise PatchListError(f"{where}: unparsed line: {text[:80]}")
        kind = words[0]

        # SPARES
        if kind == "spare":
            if len(words) < 5:
                raise PatchListError(f"{where}: a spare row is 'spare INSTANCE CELL \"FUNCTION\" PIN=NET ...'")
            instance, cell, function = words[1:4]
            match = spare_name.match(instance)
            if not match:
                raise PatchListError(f"{where}: {instance} is not a spare, {prefix}_<island>_<n>")
            if islands is not None and match.group(1) not in islands:
                raise PatchListError(f"{where}: {instance} is in island {match.group(1)}, which is not a planned island")
            if instance in spares:
                raise PatchListError(f"{where}: {instance} is listed again, first on line {spares[instance]['line']}")
            pins = {}
            for word in words[4:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net:
                    raise PatchListError(f"{where}: pin {word} of {instance} is not PIN=NET")
                if pin in pins:
                    raise PatchListError(f"{where}: pin {pin} of {instance} is listed twice")
                pins[pin] = net
            spares[instance] = {"island": match.group(1), "cell": cell, "function": function,
                                "pins": pins, "line": number}

        # REWIRED PINS
        elif kind == "rewire":
            if len(words) != 5:
                raise PatchListError(f"{where}: a rewire row is 'rewire INSTANCE PIN NET \"REASON\"'")
            instance, pin, net, reason = words[1:]
            if spare_name.match(instance):
                raise PatchListError(f"{where}: {instance} is a spare, whose pins its spare row lists")
            if "=" in pin:
                raise PatchListError(f"{where}: rewire takes PIN NET, not {pin}")
            if (instance, pin) in rewires:
                raise PatchListError(f"{where}: {instance} {pin} is rewired again, first on line {rewires[(instance, pin)]['line']}")
            rewires[(instance, pin)] = {"net": net, "reason": reason, "line": number}

        # CLOCKS
        elif kind == "clock":
            if len(words) != 3:
                raise PatchListError(f"{where}: a clock row is 'clock NET REGISTER'")
            net, register = words[1:]
            if net in clocks:
                raise PatchListError(f"{where}: clock net {net} is listed again, first on line {clocks[net]['line']}")
            clocks[net] = {"register": register, "line": number}

        else:
            raise PatchListError(f"{where}: unknown row kind {kind}")
    return {"path": path, "spares": spares, "rewires": rewires, "clocks": clocks}
