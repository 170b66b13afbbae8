import re


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            values = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": values, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, values)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    return root


def liberty_pins(cell):
    for group in cell["groups"]:
        if group["type"] == "pin":
            yield group["args"][0], group
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    yield member["args"][0], member
