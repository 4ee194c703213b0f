"""A reStructuredText simple table, shared by the scripts that write tables into doc/."""


def rst_table(header, rows):
    """Lines of a simple table: each column as wide as its widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(out, preamble, header, rows, tool):
    """Writes the preamble lines, a blank line and the table to out, and says so on stdout."""
    lines = list(preamble) + [""] + rst_table(header, rows)
    out.write_text("\n".join(lines) + "\n")
    print(f"{tool}: {len(rows)} rows to {out}")
