# Simulator command of the lockstep run

# The run fills in {timescale}, {top}, {files} and {plusargs}. Each run takes
# one thread, because the runs go side by side.
LOCKSTEP_SIM = $(SIM) --threads 1 --build-threads 1 --timescale {timescale} --top {top} -f {files} {plusargs}
