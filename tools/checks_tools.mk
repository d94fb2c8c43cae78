FOURSTATE_SIM = tools/fourstate.sh
