# The top's drill made with a new buffer in place of the spares. The cell
# stands on fill between placed cells, so the base layers change and the
# frozen check must fail.
add BUFx2_ASAP7_75t_L eco_add_buffer 692.0 33.8
new net eco_add_net
connect eco_add_buffer A _12576_
connect eco_add_buffer Y eco_add_net

# LOADS NEAR THE BANK
disconnect _24433_ B2
connect _24433_ B2 eco_add_net
disconnect _24431_ A
connect _24431_ A eco_add_net
disconnect _24429_ A
connect _24429_ A eco_add_net
