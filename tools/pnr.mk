# one layout stage: a Tcl script of OpenROAD commands, run in batch on the project's thread count
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_init -exit
PNR_VERSION = $(LAYPNR) -version
