# Changes of the functional ECO against release 1.1's layout, held by make layout-diff
added u_apb/eco_config_ack_seen sg13g2_and2_1
net added u_apb/config_ack_seen
connected u_apb/config_ack_sync
connected u_apb/_0333_
rerouted u_apb/config_ack_sync
rerouted u_apb/_0333_

# The busy NOR's output net, whose pin sits next to the changed input pin
rerouted u_apb/_0527_

# Fill taken out under the new gate, and one fill_1 in the site that it leaves
fill removed
fill added
