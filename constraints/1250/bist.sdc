set grade 1250
source constraints/bist.sdc
