"""The comparison of a generated file with its generator's output, shared by
the generators' --check runs (gen_tables.py, gen_cases.py)."""


def differs(path, text):
    """A FAIL line for a generated file that is missing or differs from text, or None."""
    if not path.is_file():
        return f"FAIL: {path} is missing"
    if path.read_text() != text:
        return f"FAIL: {path} differs from the generator output"
    return None
