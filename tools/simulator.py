"""Command line of the four-state simulator, for the unit benches."""


def command(top, sources, plusargs=(), defines=(), libraries=(), seed=1, timescale=None):
    words = ["poppy", "sim", "--top", top, "--threads", "1", "--seed", str(seed)]
    if timescale:
        words += ["--timescale", timescale]
    words += [f"-D{name}" for name in defines]
    for library in libraries:
        words += ["-v", str(library)]
    return words + [str(source) for source in sources] + list(plusargs)
