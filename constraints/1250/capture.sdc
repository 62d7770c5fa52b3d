set grade 1250
source constraints/capture.sdc
