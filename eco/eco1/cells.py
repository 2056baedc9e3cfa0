import re
from pathlib import Path


def read_functions(liberty):
    text = Path(liberty).read_text()
    cells = {}
    for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        inputs, outputs = [], {}
        for pin in re.finditer(r"\n    pin \(\"?(\w+)\"?\) \{(.*?)\n    \}", body, re.S):
            name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r"direction : \"?(\w+)\"?", pin_body).group(1)
            function = re.search(r"\n      function : \"([^\"]*)\"", pin_body)
            if direction == "input":
                inputs.append(name)
            elif direction == "output":
                outputs[name] = function.group(1) if function else None
        sequential = bool(re.search(r"\n    (ff|latch|statetable) ", body)) or "clock_gating_integrated_cell" in body
        cells[match.group(1)] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    return compile(expression, text, "eval")
