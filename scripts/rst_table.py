# Tables and counts for the reports in reStructuredText


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return lines


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")
