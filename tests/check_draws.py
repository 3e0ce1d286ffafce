# Random draws per statement
import argparse
import itertools
import re
import sys

DIRECTIVES = {
    "timescale", "ifdef", "ifndef", "else", "elsif", "endif", "define", "undef", "default_nettype", "include",
    "resetall", "celldefine", "endcelldefine", "line", "pragma",
}
SYSTEM_DRAWS = {"$urandom", "$urandom_range", "$random"}
HEADERS = {"if", "while", "for", "foreach", "repeat", "case", "casez", "casex", "wait", "@", "#"}
SEPARATORS = {
    "begin", "end", "else", "fork", "join", "join_any", "join_none", "endcase", "endfunction", "endtask",
    "endclass", "endmodule", "endpackage", "endgenerate", "endinterface", "endprogram", "do", "initial",
    "always", "always_ff", "always_comb", "always_latch", "final", "generate", "forever",
}
OPENERS = {
    "begin": "end", "case": "endcase", "casez": "endcase", "casex": "endcase", "fork": "join",
    "function": "endfunction", "task": "endtask", "class": "endclass", "module": "endmodule",
    "package": "endpackage", "generate": "endgenerate", "interface": "endinterface", "program": "endprogram",
}
CLOSERS = set(OPENERS.values()) | {"join_any", "join_none"}
NO_BODY = {"function": {"extern", "pure", "import", "export"}, "task": {"extern", "pure", "import", "export"},
           "class": {"typedef"}, "fork": {"wait", "disable"}, "interface": {"virtual"}}
QUALIFIERS = {"extern", "virtual", "pure", "static", "protected", "local"}
PAIRS = {"(": ")", "[": "]", "{": "}"}
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MOST_MACROS = 6

TOKEN = re.compile(r"""
    (?P<based>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<unbased>'[01xXzZ](?![0-9A-Za-z_]))
  | (?P<number>\d[\d_]*(?:\.\d[\d_]*)?(?:[eE][+-]?\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<macro>`[A-Za-z_][A-Za-z0-9_]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"")
  | (?P<scope>::)
  | (?P<mark>[()\[\]{};,.:?=+\-*/%&|^~!<>@#'$])
""", re.VERBOSE)


class ParseError(Exception):
    pass


class Token:
    def __init__(self, text, line):
        self.text = text
        self.line = line


class Unit:
    def __init__(self, path, tokens, routine, scope):
        self.path = path
        self.tokens = tokens
        self.words = [token.text for token in tokens]
        self.routine = routine
        self.scope = scope
        self.line = tokens[0].line
        self.declares = declared_routine(path, self.words, self.line)


# Blank out comments and string contents, keeping every line break
def strip_text(path, text):
    out = []
    index = 0
    line = 1
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ParseError(f"{path}:{line}: comment without its end")
            breaks = text.count("\n", index, end)
            out.append("\n" * breaks)
            line += breaks
            index = end + 2
            continue
        if text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] not in '"\n':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text) or text[end] != '"':
                raise ParseError(f"{path}:{line}: string without its closing quote")
            out.append('""')
            index = end + 1
            continue
        if text[index] == "\n":
            line += 1
        out.append(text[index])
        index += 1
    return "".join(out)


# Macros that the conditional directives test
def tested_macros(lines):
    return sorted({match.group(2) for line in lines
                   for match in [re.match(r"\s*`(ifdef|ifndef|elsif)\s+([A-Za-z_][A-Za-z0-9_]*)", line)] if match})


# Blank the lines that the conditional directives leave out for one set of macros
def select_lines(path, lines, defined):
    defined = set(defined)
    kept = []
    stack = []
    continued = False
    for number, line in enumerate(lines, start=1):
        if continued:
            continued = line.rstrip().endswith("\\")
            kept.append("")
            continue
        match = re.match(r"\s*`([A-Za-z_]+)\s*([A-Za-z_][A-Za-z0-9_]*)?", line)
        word = match.group(1) if match else ""
        active = all(state == "taking" for state, _ in stack)
        if word in ("ifdef", "ifndef"):
            if not match.group(2):
                raise ParseError(f"{path}:{number}: `{word} without a macro")
            wanted = (match.group(2) in defined) == (word == "ifdef")
            stack.append(("taking" if wanted else "waiting", number))
        elif word == "elsif":
            if not stack or not match.group(2):
                raise ParseError(f"{path}:{number}: `elsif without its `ifdef")
            state = stack[-1][0]
            stack[-1] = ("taking" if state == "waiting" and match.group(2) in defined
                         else "done" if state != "waiting" else "waiting", stack[-1][1])
        elif word == "else":
            if not stack:
                raise ParseError(f"{path}:{number}: `else without its `ifdef")
            stack[-1] = ("taking" if stack[-1][0] == "waiting" else "done", stack[-1][1])
        elif word == "endif":
            if not stack:
                raise ParseError(f"{path}:{number}: `endif without its `ifdef")
            stack.pop()
        elif word == "define":
            continued = line.rstrip().endswith("\\")
            if active and match.group(2):
                defined.add(match.group(2))
        elif word == "undef" and active and match.group(2):
            defined.discard(match.group(2))
        kept.append(line if active and word not in DIRECTIVES else "")
    if stack:
        raise ParseError(f"{path}:{stack[-1][1]}: `ifdef without its `endif")
    return kept


def tokenize(path, lines):
    tokens = []
    for number, source in enumerate(lines, start=1):
        position = 0
        while position < len(source):
            if source[position].isspace():
                position += 1
                continue
            match = TOKEN.match(source, position)
            if not match:
                raise ParseError(f"{path}:{number}: unexpected character {source[position]!r}")
            tokens.append(Token(match.group(0), number))
            position = match.end()
    return tokens


# Name of the function or task that a header declares, or None
def declared_routine(path, words, line):
    index = 0
    while index < len(words) and words[index] in QUALIFIERS:
        index += 1
    if index >= len(words) or words[index] not in ("function", "task"):
        return None
    for position in range(index + 1, len(words)):
        if words[position] in ("(", ";"):
            names = [word for word in words[index + 1:position] if NAME.fullmatch(word)]
            if names:
                return names[-1]
            break
    raise ParseError(f"{path}:{line}: routine header without a name")


# Words ahead of a keyword, strings left out
def words_before(tokens, index, count):
    words = []
    for back in range(index - 1, -1, -1):
        if len(words) == count:
            break
        if tokens[back].text != '""':
            words.append(tokens[back].text)
    return words


# Index after the bracket group that opens at start
def group_end(path, tokens, start):
    depth = []
    for position in range(start, len(tokens)):
        text = tokens[position].text
        if text in PAIRS:
            depth.append(PAIRS[text])
        elif text in PAIRS.values():
            if not depth or depth.pop() != text:
                raise ParseError(f"{path}:{tokens[position].line}: unmatched {text!r}")
            if not depth:
                return position + 1
    raise ParseError(f"{path}:{tokens[start].line}: {tokens[start].text!r} without its match")


# Split a file into statements, checking that every bracket and block closes
def split_units(path, tokens):
    units = []
    current = []
    brackets = []
    blocks = []
    routine = None
    scope = None
    index = 0

    def flush():
        nonlocal current
        if current:
            units.append(Unit(path, current, routine, scope))
        current = []

    while index < len(tokens):
        token = tokens[index]
        text = token.text

        # brackets inside a statement
        if text in PAIRS:
            brackets.append((PAIRS[text], token.line))
        elif text in PAIRS.values():
            if not brackets or brackets.pop()[0] != text:
                raise ParseError(f"{path}:{token.line}: unmatched {text!r}")
        if brackets or text in PAIRS.values():
            current.append(token)
            index += 1
            continue

        # conditions and controls
        if text in HEADERS and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            flush()
            end = group_end(path, tokens, index + 1)
            units.append(Unit(path, tokens[index:end], routine, scope))
            if text in ("case", "casez", "casex"):
                blocks.append((text, token.line))
            index = end
            continue

        # blocks
        if text in OPENERS and not NO_BODY.get(text, set()) & set(words_before(tokens, index, 2)):
            blocks.append((text, token.line))
            if text == "class" and index + 1 < len(tokens):
                scope = tokens[index + 1].text
        if text in CLOSERS:
            if not blocks:
                raise ParseError(f"{path}:{token.line}: {text} without its opening")
            opener, line = blocks.pop()
            if text != OPENERS[opener] and not (opener == "fork" and text in ("join_any", "join_none")):
                raise ParseError(f"{path}:{token.line}: {text} closes the {opener} of line {line}")
            flush()
            if text in ("endfunction", "endtask"):
                routine = None
            if text == "endclass":
                scope = None
        if text in SEPARATORS:
            flush()
            index += 1
            continue

        current.append(token)
        index += 1
        if text == ";":
            header = Unit(path, current, routine, scope)
            flush()
            if header.declares and not {"extern", "pure", "import", "export"} & set(header.words[:3]):
                routine = header.declares

    if brackets:
        closer, line = brackets[-1]
        raise ParseError(f"{path}:{line}: bracket without its {closer!r}")
    if blocks:
        opener, line = blocks[-1]
        raise ParseError(f"{path}:{line}: {opener} without its {OPENERS[opener]}")
    if current:
        raise ParseError(f"{path}:{current[0].line}: statement without its semicolon")
    return units


# Count the draws of one statement: generator methods, system functions, and routines that draw
def count_draws(unit, routines, generators):
    words = unit.words
    draws = 0
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else ""
        if word in SYSTEM_DRAWS or word.startswith("$dist_"):
            draws += 1
        elif following != "(" or not NAME.fullmatch(word) or word == "new":
            continue
        elif word == "randomize" or word in routines:
            draws += 1
        elif index > 1 and words[index - 1] == "." and \
                (words[index - 2] in generators or "random" in words[index - 2].lower()):
            draws += 1
    return draws


def main():
    parser = argparse.ArgumentParser(description="Fail on any statement with two or more random draws")
    parser.add_argument("files", nargs="+", help="SystemVerilog benches, read together")
    arguments = parser.parse_args()

    # read and split every file, once for each set of the macros that it tests
    units = []
    variants = {}
    sources = {}
    for path in arguments.files:
        try:
            with open(path, encoding="utf-8") as handle:
                lines = strip_text(path, handle.read()).split("\n")
            sources[path] = lines
            macros = tested_macros(lines)
            if len(macros) > MOST_MACROS:
                raise ParseError(f"{path}: {len(macros)} macros in conditionals, over the {MOST_MACROS} tried")
            variants[path] = 0
            for selection in itertools.product((False, True), repeat=len(macros)):
                defined = [macro for macro, taken in zip(macros, selection) if taken]
                file_units = split_units(path, tokenize(path, select_lines(path, lines, defined)))
                if not file_units:
                    raise ParseError(f"{path}: no statement found")
                units.extend(file_units)
                variants[path] += 1
        except (OSError, UnicodeDecodeError) as error:
            print(f"check-draws: FAIL: cannot read {path}: {error}")
            return 1
        except ParseError as error:
            print(f"check-draws: FAIL: cannot parse {error}")
            return 1

    # find the generator classes, named for 'random', and the variables that hold one
    classes = set()
    for unit in units:
        if unit.words[0] == "class" and len(unit.words) > 1 and "random" in unit.words[1].lower():
            classes.add(unit.words[1])
    generators = set()
    for unit in units:
        for index, word in enumerate(unit.words[:-1]):
            following = unit.words[index + 1]
            if word in classes and NAME.fullmatch(following) and unit.words[0] != "class":
                generators.add(following)

    # find the routines that draw: generator methods, routines named for 'random', and their callers
    routines = set()
    for unit in units:
        if unit.declares and unit.declares != "new" and \
                ("random" in unit.declares.lower() or unit.scope in classes):
            routines.add(unit.declares)
    changed = True
    while changed:
        changed = False
        for unit in units:
            if unit.routine and unit.routine != "new" and unit.routine not in routines and \
                    not unit.declares and count_draws(unit, routines, generators) > 0:
                routines.add(unit.routine)
                changed = True
    print(f"check-draws: generators {', '.join(sorted(generators)) or 'none'}, "
          f"{len(routines)} routines that draw")

    # judge every statement outside the generator classes
    faults = {}
    for path in arguments.files:
        statements = set()
        drawing = set()
        for unit in units:
            if unit.path != path or unit.declares or unit.scope in classes:
                continue
            key = (unit.line, " ".join(unit.words))
            statements.add(key)
            draws = count_draws(unit, routines, generators)
            if draws > 0:
                drawing.add(key)
            if draws > 1:
                faults[(path,) + key] = (unit, draws)
        print(f"check-draws: {path}: {len(statements)} statements in {variants[path]} "
              f"macro setting{'s' if variants[path] > 1 else ''}, {len(drawing)} with a draw")

    for unit, draws in faults.values():
        text = " ".join(sources[unit.path][unit.line - 1].split())
        if unit.tokens[-1].line > unit.line:
            text += " ..."
        print(f"check-draws: {unit.path}:{unit.line}: {draws} draws in one statement: {text}")
    if faults:
        print(f"check-draws: FAIL: {len(faults)} statements with two or more draws")
        return 1
    print(f"check-draws: PASS: every draw in {len(arguments.files)} files stands in a statement of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
