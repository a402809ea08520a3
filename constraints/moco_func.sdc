# Tramore-MOCO, functional mode

source constraints/moco_func_common.sdc
source constraints/moco_resets.sdc
