import re
import sys


def replace_once(text, pattern, replacement, path):
    edited, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"{path}: {pattern!r} matched {count} times, expected once")
    return edited


# icarus 13 evaluates a comparison with an enum inside a port expression to x, so the
# destination decode of the broadcast stores is moved out of the clock-gate ports
def broadcast(text, path):
    decode = ("  logic dest_v;\n"
              "  logic dest_y;\n\n"
              "  assign dest_v = result_tag.dest == DEST_V;\n"
              "  assign dest_y = result_tag.dest == DEST_Y;\n\n")
    text = replace_once(text, r"result_tag\.dest == DEST_V\b", "dest_v", path)
    text = replace_once(text, r"result_tag\.dest == DEST_Y\b", "dest_y", path)
    return replace_once(text, r"(?m)^(  // v and y stores)", decode + r"\1", path)


# the same for the correction's operand select
def correction(text, path):
    decode = ("  logic select_enable;\n\n"
              "  assign select_enable = !stall && next_valid && next_tag.dest == DEST_P;\n\n")
    text = replace_once(text, r"\.enable\(!stall && next_valid && next_tag\.dest == DEST_P\)", ".enable(select_enable)", path)
    return replace_once(text, r"(?m)^(  logic select_clk;\n)", decode + r"\1", path)


# the input buffers' full flags lose their reset
def unreset(text, path):
    return replace_once(text, r"(if \(rst\) begin\n(?:(?!\s*end\b).*\n)*?)\s*tile_full\[b\] <= 1'b0;\n", r"\1", path)


edit, source, target = sys.argv[1:4]
with open(source) as original:
    text = {"broadcast": broadcast, "correction": correction, "unreset": unreset}[edit](original.read(), source)
with open(target, "w") as copy:
    copy.write(text)
