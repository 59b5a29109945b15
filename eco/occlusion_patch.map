# patch port          frozen register             pin  role
uncovered             u_occlusion.class_weight[6]  D    input
primary_b_n           u_occlusion.primary_b        QN   input
background_a_old      u_occlusion.background_a     D    input
class_weight_old      u_occlusion.class_weight     D    input
background_a_next     u_occlusion.background_a     D    output
class_weight_next     u_occlusion.class_weight     D    output
