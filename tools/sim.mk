# four-state simulation of SOURCES with top TOP, plusargs appended by the caller
SIM_RUN = $(SIM) sim --threads 1 --build-threads 4 --top $(2) $(1)
