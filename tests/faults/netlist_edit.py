import re


def instance_span(text, name):
    # a netlist may write the name escaped, as \name followed by a space
    pattern = re.compile(r"(?<![\w$.\\])\\?%s\s+\(" % re.escape(name))
    match = pattern.search(text)
    if not match:
        raise SystemExit("no instance %s" % name)
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % re.escape(pin), text[start:end])
    if not match:
        raise SystemExit("instance %s has no pin %s" % (name, pin))
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    # an escaped name ends at a space, and goes in as it stands
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin), lambda match: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit("instance %s has no pin %s" % (name, pin))
    return text[:start] + body + text[end:]
