# Hex vector files for $readmemh

VERTEX_BITS = 288
SLOT_WORD_BITS = 32
OUTPUT_BITS = 224


def digits(width):
    return (width + 3) // 4


def write_memh(path, words, width):
    """Write one word a line, zero-padded to the full width."""
    count = digits(width)
    with open(path, "w") as handle:
        for word in words:
            if word < 0 or word >> width:
                raise ValueError(f"word {word:#x} does not fit in {width} bits")
            handle.write(f"{word:0{count}x}\n")


def read_memh(path, width):
    """Read words written by write_memh; blank lines and // comments are skipped."""
    count = digits(width)
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if text.startswith("@") or len(text) != count:
                raise ValueError(f"{path}:{number}: expected {count} hex digits, got {text!r}")
            words.append(int(text, 16))
    return words
